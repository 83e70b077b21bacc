008: surviving mutants
======================

The sign-off command's mutant check (signoff 1.6d, default draw) left 1 of
30 mutants of all modules and 5 of 20 mutants of the control logic alive,
on the RTL with the SRAM clock gates (commit 39bffbd). Each survivor was
traced to the behaviour it changes, and the testbench got a check from the
specification where the specification states that behaviour. The
specification was brought to state two behaviours that it had left open
(commit 49fe23a). The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Mutant (number in the first run)
     - What it changes
     - Outcome
   * - 109, ``fps_window.sv``
     - Window entry 11 never loads its destination-valid flag, so a refile of
       that entry updates no prediction
     - Killed by a new part of ``test=directed``: twelve ops fill the window,
       the escape refiles the youngest, and its consumers must stay in the NRB
       until the refiled destination's predicted cycle (commit 81e80a4)
   * - 106, ``fps_regport.sv``
     - ``reg_rdata`` reloads every ``reg_clk`` cycle, with the same value at
       each acknowledge
     - The specification now says that ``reg_rdata`` changes only with an
       acknowledge. Killed by a bench check of that (commit 4c22d27)
   * - 91, ``fps_sync.sv``
     - The configuration acknowledge's synchronizer resets to 1, which delays
       the first configuration transfer after a register reset by one
       ``reg_clk`` cycle
     - The specification now gives the cycle in which ``ren_stall`` falls.
       Killed by a bench check of that bound (commit 4c22d27)
   * - 8, ``fps_calendar.sv``
     - Calendar 3 claims a slot for latency 1 instead of 17
     - Equivalent. Port 3 writes back only divides, and the divider spaces
       them by their latency, so calendar 3 never blocks a request
   * - 92, ``fps_nrb_bank.sv``
     - Bank 3's SRAM read enable ignores ``hold``
     - Equivalent. A held lane reads the address that its grant read, which
       dispatch cannot write while the entry is valid; with the read clock
       gated off the SRAM keeps that word, so only the re-reads are saved
   * - 94, ``fps_nrb_bank.sv``
     - Bank 0's entry 30 never takes a new age
     - Equivalent. The stall reserve of six entries per bank pair keeps at
       least four free after every write, and dispatch writes the lowest free
       entry of the emptier bank, so entry 30 of bank 0 is never written

.. list-table:: Mutants caught
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - Before (bench of commit f00faa2)
     - 29 of 30
     - 15 of 20
   * - After the directed escape check (commit 81e80a4)
     - 29 of 30
     - 16 of 20
   * - After the register port checks (commit 4c22d27)
     - 29 of 30
     - 18 of 20

The three that survive are equivalent for the reasons above; a scratch probe
in the bench counted no calendar 3 block in 5,367 divide requests over the
twelve runs and no bank above 30 entries, and hand-built copies of mutants
91 and 106 failed the new checks at start-up and at cycle 30. The bench
passes 16 of 16 items. Commands::

  signoff run signoff/fps.toml -D build=build/mut --only mutants --out build/mut/signoff -j 4
  signoff run signoff/fps.toml -D build=build/mut2 --only mutants --out build/mut2/mutants -j 4
