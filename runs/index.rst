Runs
====

Each row is one run of the flow that decided something. Slacks are setup
and hold at SS in ``func`` with 5% derate and 35 ps setup uncertainty, in ps.
Before the clock tree the clocks are ideal and wires are estimated from
placement.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `001 <001_first_synthesis.rst>`_
     - 15a7f65 (window 16)
     - synthesis
     - (estimate only)
     -
     -
     -
     -
     - 86,955
     - 12,192
   * - `002 <002_first_placement.rst>`_
     - 15a7f65 (window 16)
     - detailed placement
     - -106.9
     - -10,409
     - +24.1
     - not run
     - not run
     - 101,810
     - 14,097
   * - `003 <003_first_full_pass.rst>`_
     - 5b1ca8a (window 12)
     - GDS
     - +25.2
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 96,829
     - 14,009
   * - `004 <004_first_signoff.rst>`_
     - 5b1ca8a (window 12)
     - sign-off
     - +26.4
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 96,829
     - 13,093
   * - `005 <005_ir_drop_split.rst>`_
     - 5b1ca8a (window 12)
     - power and IR only
     - +26.4 (run 004)
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 96,829
     - 13,093
   * - `006 <006_sram_clock_gates.rst>`_
     - 39bffbd (SRAM clock gates)
     - GDS, then sign-off slack alone
     - +12.9
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - (flow)
     - 14,070
   * - `007 <007_handoff_views.rst>`_
     - 5b1ca8a (window 12)
     - hand-off views
     - (run 004's layout)
     -
     -
     -
     -
     -
     -
   * - `008 <008_mutants.rst>`_
     - 39bffbd
     - mutants only
     -
     -
     -
     -
     -
     -
     -
   * - `009 <009_closure_signoff.rst>`_
     - 39bffbd, grid of f2e8745
     - sign-off (stopped in the clock audit)
     - +18.4 (flow)
     - 0
     - +5.9 (FF, flow)
     - 0
     - 0
     - (flow)
     - 14,008
   * - `010 <010_release_signoff.rst>`_
     - 9111911 (release)
     - sign-off, SIGNOFF PASS
     - +30.7
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 96,622
     - 13,017
   * - `011 <011_bank_regions.rst>`_
     - 9111911 (as release 1.0)
     - placement plans; seven routed; sign-off power, routing and slack on two
     - +24.3 (try D78)
     - 0
     - +7.0 (FF, try D78)
     - 0
     - 0
     - (as 012)
     - (as 012)
   * - `012 <012_release_1_1.rst>`_
     - 2745cc9 (release 1.1)
     - sign-off, SIGNOFF OPEN (two goals)
     - +24.3
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 96,622
     - 13,024
   * - `013 <013_spares_and_eco1.rst>`_
     - 2745cc9 (release 1.1 RTL), islands of 1a8e4a6
     - sign-off slack, clocks, electrical, structure; ECO 1's frozen, equiv and rtl
     - +25.6
     - 0
     - +1.8 (FF)
     - 0
     - 0 (router)
     - 98,835
     - (flow)
   * - `014 <014_port_budgets_in_the_flow.rst>`_
     - (release 1.1's databases)
     - constraint reading in the flow's sessions
     -
     -
     -
     -
     -
     -
     -
   * - `015 <015_release_candidate.rst>`_
     - cc9984c
     - hand-off views of base and ECO; stopped in sign-off
     - +28.5 (flow)
     - 0
     - +3.8 (FF, flow)
     - 0
     - 0 (router)
     - (flow)
     - (flow)
   * - `016 <016_release_1_2_candidate.rst>`_
     - 0a0b188 (release 1.2 candidate)
     - sign-off of base and ECO 1, SIGNOFF FAIL (electrical) in both
     - +32.4
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - (flow)
     - 13,204
   * - `017 <017_slew_repair_on_global_routes.rst>`_
     - 6e0bb2e (route stage on run 016's tree)
     - sign-off slack and electrical
     - +29.9
     - 0
     - +7.0 (FF)
     - 0
     - 0 (router)
     - (flow)
     - (flow)
   * - `018 <018_release_1_2.rst>`_
     - 21562b6 (release 1.2)
     - sign-off of base and ECO 1 from a clean checkout
     - +29.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - (flow)
     - (see record)
   * - `019 <019_scan_enable_tree.rst>`_
     - f31f22b (branch, scan_en tree)
     - sign-off slack and electrical
     - +32.3
     - 0
     - +8.4 (FF)
     - 0
     - 0 (router)
     - (flow)
     - (flow)
   * - `020 <020_release_1_2_digests.rst>`_
     - 21562b6 and 6f3eb04 (850 MHz part, period variable)
     - base and ECO 1 final, side by side
     - (flow; final DEFs equal)
     -
     -
     -
     - 0 (router)
     - (as run 018)
     - (as run 018)
   * - `021 <021_grade_trial.rst>`_
     - 6f3eb04 (950 MHz grade, trial)
     - global routes (stopped by the route stage's bound)
     - -44.3
     - -6,246
     - +8.4
     - 0
     -
     - 97,522 (tree)
     -
   * - `022 <022_grade_closure.rst>`_
     - 391a919 (grade, attempts 1 to 3)
     - final, own checks, sign-off (FAIL: one port register over the clock bar)
     - +3.2
     - 0
     - +6.7 (FF)
     - 0
     - 0 (router)
     - 98,895
     - 14,148
   * - `023 <023_grade_candidate.rst>`_
     - 395f182 (grade candidate)
     - final, own checks, sign-off up to its clock audit (stopped), DRC draws
     - +13.0
     - 0
     - +8.3 (FF)
     - 0
     - 0 (router)
     - 98,484
     - 14,106
   * - `024 <024_port_register_skew.rst>`_
     - c3a893e (grade candidate: SLVT skew buffers)
     - final, own checks, sign-off slack and electrical (clock check unfinished)
     - +6.7
     - 0
     - +8.3 (FF)
     - 0
     - 0 (router)
     - 98,484
     - 14,106
   * - `025 <025_repaired_rtl.rst>`_ (scratch)
     - 2a836a5 (repaired RTL, scratch build)
     - final, own checks, sign-off without function checks (audits stopped)
     - +16.1 (sign-off slack passed)
     - 0
     - +7.4 (FF)
     - 0
     - 0 (router; sign-off DRC passed)
     - 116,680
     -
   * - `025 <025_repaired_rtl.rst>`_ (kept regions)
     - 71868cb (banks 1, 2 and 5 kept in their regions)
     - detailed routing, stopped: 146 to 218 violations after 24 iterations
     - +13.8 (global routes)
     - 0
     - +8.0 (FF)
     - 297 left
     - not run
     - 
     -
   * - `025 <025_repaired_rtl.rst>`_
     - 0e98c3f (repaired RTL, release 1.3)
     - final, hand-off views, own checks, sign-off (clock and constraint audits unfinished)
     - +14.7 (sign-off +20.0)
     - 0
     - +6.7 (FF; sign-off +6.4)
     - 0
     - 0 (router; sign-off DRC passed)
     - 115,770
     - 16,360 (the flow's design area)
   * - `026 <026_release_1_3.rst>`_ (A)
     - 1b18ff6 (run 025's sources and flow)
     - final, hand-off views, own checks, sign-off: SIGNOFF PASS
     - +14.7 (sign-off +20.0)
     - 0
     - +6.7 (FF; sign-off +6.4)
     - 0
     - 0 (router; sign-off DRC passed)
     - 115,770
     - 15,995.8 (sign-off)
   * - `026 <026_release_1_3.rst>`_ (B)
     - c872c7e (M5 straps every 2.7 um; release 1.3)
     - final, hand-off views, own checks, sign-off: SIGNOFF PASS
     - +30.4 (sign-off +31.2)
     - 0
     - +6.8 (FF; sign-off +6.5)
     - 0
     - 0 (router; sign-off DRC passed)
     - 115,525
     - 16,026.5 (sign-off)
   * - `027 <027_release_1_4.rst>`_
     - 1139630 (RTL of 73b64f4; release 1.4)
     - final, hand-off views, own checks, sign-off: SIGNOFF PASS
     - +16.3 (sign-off +22.1)
     - 0
     - +6.3 (FF; sign-off +6.1)
     - 0
     - 0 (router; sign-off DRC passed)
     - 120,703
     - 16,603.9 (sign-off)
   * - `028 <028_release_1_5.rst>`_ (first layout)
     - 8e58e77 (parked refiles)
     - final and hand-off views; superseded by 9bc207e
     - +10.1
     - 0
     - +5.3 (FF)
     - 0
     - 0 (router)
     - 129,154
     - (not signed off)
   * - `028 <028_release_1_5.rst>`_ (second layout)
     - 9bc207e (no awaited mark for a refile with nothing to wait for)
     - final and hand-off views; failed setup, repaired by 236b636
     - -7.65
     - -7.65 (one path)
     - +7.2 (FF)
     - 0
     - 0 (router)
     - 131,001
     - (not signed off)
   * - `028 <028_release_1_5.rst>`_
     - 6fc526c (RTL of 236b636, SLVT twins in the final stage; release 1.5)
     - final, hand-off views, own checks, sign-off: SIGNOFF PASS
     - -0.8 (sign-off +5.2)
     - -0.8 (flow, one path)
     - +6.9 (FF; sign-off +6.3)
     - 0
     - 0 (router; sign-off DRC passed)
     - 130,013
     - 17,588.6 (sign-off)
   * - `029 <029_hit_stamp.rst>`_
     - 3ebe35f (RTL and layout as 6fc526c; ``test=hit_stamp``)
     - final, hand-off views, own checks, sign-off: SIGNOFF PASS
     - -0.8 (sign-off +5.2)
     - -0.8 (flow, one path)
     - +6.9 (FF; sign-off +6.3)
     - 0
     - 0 (router; sign-off DRC passed)
     - 130,013
     - 17,588.6 (sign-off)
   * - `030 <030_late_fmas.rst>`_
     - 09801ae (``test=late_fmas`` added in cf89864)
     - bench only, no layout (no repair in the RTL)
     -
     -
     -
     -
     -
     -
     -
   * - `031 <031_release_1_6.rst>`_ (first layout)
     - first form of 794915a, amended before it landed (calendar read through an adder on the index)
     - stopped during placement, before timing was read
     -
     -
     -
     -
     -
     -
     -
   * - `031 <031_release_1_6.rst>`_
     - 794915a (FMA calendar in D4; release 1.6, signed off at 85dff5b)
     - final, hand-off views, own checks, sign-off: SIGNOFF PASS
     - +5.9 (sign-off +10.0)
     - 0
     - +6.8 (FF; sign-off +6.4)
     - 0
     - 0 (router; sign-off DRC passed)
     - 133,798
     - 18,122.5 (sign-off)
