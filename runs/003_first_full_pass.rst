003: first full pass to GDS
===========================

The RTL at commit 5b1ca8a (window depth 12, the timing restructure of run
002 and the escape, port 3 and rotation fixes that the bench called for) was
taken from synthesis through placement, clock trees, routing and the final
stage in one ``make final`` at four threads. A second build from the same
files with the outline frozen at 494 rows of 3,705 sites gave a DEF with the
same checksum, so the figures below stand for the committed scripts.

.. list-table:: Stage by stage, slow corner unless named
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Synthesis
     - -294 (ideal wires, before repair)
     -
     - 85,130 cells, 11,072 registers, 11,836 um2
   * - Placement with repair
     - +52.8
     - +23.9
     - 51% utilization, SLVT 7.0% of cells
   * - Clock trees, before repair
     - -99.9
     - -149.4
     - port budgets follow the built tree
   * - Clock trees, after repair
     - +16.9
     - +5.0
     - 96,157 cells, SLVT 13.1%
   * - Routing
     - +22.4
     - -2.3, then +5.6 after repair
     - overflow 2,584 tracks on the first routes, 0 after rip-up; 0 router
       violations after detailed routing and fill
   * - Final, ``func``
     - +25.2 (SS), +173.4 (FF)
     - +20.0 (SS), +6.0 (FF)
     - 96,829 cells, SLVT 13.0%, group clock means within 3.0 ps (SS)
   * - Final, ``shift``
     - +73.8 (SS), +246.3 (FF)
     - +20.0 (SS), +6.0 (FF)
     -
   * - Final, ``capture``
     - +1,007 (SS), +1,136 (FF)
     - +20.0 (SS), +6.0 (FF)
     -

These are the flow's own figures, from the parasitics it estimates and
extracts. The sign-off command's figures for the same layout are in run 004.
Routing took 1.37 mm of signal wire over M2 to M7 and none on M8 or M9.
