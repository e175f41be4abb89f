=============
Lorandite-DMC
=============

Scheduler and data buffering of a predictable SDR DRAM controller in IHP SG13G2.

* `Specification <spec.rst>`_, the design with its floorplan, clocking and verification plan
* `Interface <interface.rst>`_, what is seen at every port and register
* `Integration notes <integration.rst>`_, the chip's side of clocks, resets, test and hand-off
* `Design review <design_review.rst>`_, the review findings and what covers them
* `Protocol models <models.rst>`_, the Murphi models of the messages and the issue loop
* `Release 1.3 <release-1.3.rst>`_, the repaired RTL's release: contents, changes and what is open
* `Release 1.2 <release-1.2.rst>`_, `Release 1.1 <release-1.1.rst>`_ and
  `Release 1.0 <release-1.0.rst>`_, the earlier releases
