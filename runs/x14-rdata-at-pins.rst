x14: read data registers at their SRAM pins
===========================================

Trial from r13's ``stitch.odb`` to the fresh global route, folder ``build/x14``, with one change
to the repair stage of 9460e2c: a register that alone captures an SRAM read data pin moves to
that pin's place in the pin channel, in place of the pin's buffer. It aimed at r13's worst
sign-off path, ``rb1.macro/B_DOUT[0]`` to ``rb_rdata[32]`` at -0.473 ns, where a 5.6 ns SRAM
clock-to-output leaves 1.1 ns for the wire to a register placed beside the port multiplexers.
Fitted wire values, flow constraints, in ns.

All 256 read data pins had such a register, and all moved.

.. list-table::
   :header-rows: 1

   * - Step
     - r13
     - x14
   * - Repair stage: setup, area
     - +0.01, 58%
     - +0.15, 58%
   * - Tree stage: setup
     - -0.39
     - -0.14
   * - First global route: wire overflow, setup
     - 437, -1.290
     - 1,473, -1.097
   * - Global-route repair: setup
     - -0.18
     - +0.11
   * - Fresh global route: wire overflow, setup, hold
     - 488, -0.413, -0.045
     - 1,466, -0.919, -0.135

The placement estimates improved, but the routed ones did not: each register's output now
carries the read data from the pin channel out to four port multiplexers, and 256 such nets
leaving the narrow channels tripled the overflow. The change is not taken. Registers at the pins
need the channels' other traffic (the pin buffers of the write side, the tie cells) moved out,
or a wider channel, which the fixed outline leaves little room for.
