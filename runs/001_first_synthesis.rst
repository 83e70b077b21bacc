001: first synthesis of the full RTL
====================================

The first synthesis of the whole design at ``WINDOW_DEPTH`` 16, with every
register kept and flops without a scan twin barred, gave 86,955 cells, of
which 11,266 are registers, and 12,192 um2 including the eight SRAMs. The
synthesis report estimated the 1,176 ps clock as met with 2 to 5 ps to
spare, which is optimistic by about 100 ps against placement.

Flops per group clock came out at 2,902, 2,442, 2,993 and 2,927 (25.8,
21.7, 26.6 and 26.0%), so group 1 (ready-time table and scoreboard) is just
under the 22% floor of the shift stagger.

.. list-table:: Unit sizes from synthesis of each unit alone
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - Window, depth 16
     - 16,244
     - 1,575
   * - Window, depth 24
     - 24,955
     - 2,331
   * - Ready-time table
     - 19,712
     - 1,024
   * - Dispatch
     - 10,049
     - 1,505
   * - NRB bank (each of eight)
     - 3,683
     - 644
   * - Promotion
     - 5,040
     - 423
   * - Scoreboard
     - 3,093
     - 128
   * - Register port
     - 2,220
     - 650
   * - Counters
     - 1,732
     - 373
   * - Recovery
     - 2,064
     - 189

Decision. The design is well above the planned 50,000 cells, mostly in the
eight NRB banks, the twelve-read ready-time table and the window. Window
depth is the only size setting, so it is set to its least value, 12, which
removes about 4,000 cells against depth 16 and leaves throughput unchanged
(the window holds an op for about two cycles). Every flop is a ``QN`` flop in
this kit, so about 11,000 inverters come with them.

The outline follows from this area at 48% utilization: a core of
203.4 x 135.5 um (die 207.7 x 139.9 um), in place of the plan's estimate of
150 x 100 um.
