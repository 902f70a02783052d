====
Runs
====

Every run that decided something, newest last. Timing is at ss 1.60 V 100 C with the grade derates (cells x1.134, SRAMs x1.188, nets x1.05) and 0.4 ns setup uncertainty. Placement figures use ideal clocks and placement-estimated wires. Cell counts are synthesized standard cells without the seven SRAMs. SRAM timing rests on the kit's typical-only Liberty and is an estimate. A dash means the run did not reach the stage. ``signoff.csv`` holds the figures of the last whole sign-off run and is written by ``make signoff RECORD=1`` (``signoff run --record``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - LANES
     - cells
     - cell area (um2)
     - WNS clk_dsp (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - record
   * - synth-1
     - working tree before 0a97619
     - synthesis
     - 2
     - 90,139
     - 532,697
     - –
     - –
     - –
     - –
     - –
     - First synthesis and the lane count
   * - place-1
     - working tree before 0a97619
     - placement
     - 2
     - 70,511
     - 427,863
     - -1.839
     - -28.83
     - –
     - –
     - –
     - Placement at 78 MHz
   * - place-2
     - 7591109
     - placement
     - 2
     - 70,511
     - 427,863
     - -1.170
     - -15.21
     - –
     - –
     - –
     - Placement at 78 MHz
   * - cts-1
     - place-1 database
     - clock tree, global route
     - 2
     - –
     - –
     - -2.123
     - -40.0
     - +0.084 (ff)
     - 11 (met2)
     - –
     - Clock tree, three attempts
   * - place-3
     - 84315ff
     - placement
     - 1
     - 57,820
     - 360,419
     - -0.014
     - -0.026
     - –
     - –
     - –
     - Placement at 78 MHz
   * - cts-2
     - place-2 database (LANES=1 copy)
     - clock tree
     - 1
     - –
     - –
     - -1.222
     - -18.04
     - +0.085
     - not measured
     - –
     - Clock tree, three attempts
   * - place-4
     - 84315ff, floorplan of the next commit
     - placement
     - 1
     - 57,820
     - 360,419
     - +0.040
     - 0
     - –
     - –
     - –
     - Placement at 78 MHz
   * - cts-3
     - place-3 database
     - clock tree, global route
     - 1
     - –
     - –
     - -0.205 (global route)
     - -0.404
     - +0.038
     - 0
     - –
     - Clock tree, three attempts
   * - route-1
     - place-4 database
     - clock tree, global route
     - 1
     - –
     - –
     - –
     - –
     - –
     - 65 (54 met2)
     - –
     - Placement at 78 MHz
   * - route-2
     - fb95c62 (``make route`` from place-3's floorplan)
     - global route; detailed route stopped on a script error
     - 1
     - 57,820
     - 360,419
     - -0.205
     - -0.404
     - +0.038
     - 0
     - –
     - Clock tree, three attempts
   * - signoff-1
     - 84315ff RTL; flow of 30bdc36 through routing, of 8d06cbb after it (``make signoff`` in a clean clone)
     - ECO, GDS, views, sign-off
     - 1
     - 57,813
     - 360,419
     - +0.021 (after the ECO; -0.113 routed)
     - 0
     - -0.171 (ff)
     - 0
     - see the record
     - Routing, ECO and the first sign-off
   * - cts-4
     - place-3 database of signoff-1 (clock tree stage of ba014fc and trials)
     - clock tree (estimate), four trunk placements
     - 1
     - 57,813
     - –
     - +0.022 (tree stage)
     - 0
     - +0.089
     - –
     - –
     - Clock tree again, held clock wires
   * - eco-trials
     - routed database of signoff-1
     - ECO stage, seven trials of the held-wire method
     - 1
     - –
     - –
     - –
     - –
     - –
     - –
     - 0 router violations in trial 7 (held set chosen before routing)
     - Clock tree again, held clock wires
   * - route-4
     - 84315ff RTL; flow of ba014fc through the tree, of 656962b for routing (``make signoff`` in a clean clone, stopped after detailed routing)
     - detailed route
     - 1
     - 57,813
     - –
     - -0.081 (extracted)
     - –
     - +0.011 func, -0.071 shift (ff)
     - 0
     - 0 router violations
     - Clock tree again, held clock wires
   * - cts-5
     - 84315ff RTL; tree scripts of a trial copy on the placed database of signoff-2 (not taken into the flow)
     - clock tree (estimate)
     - 1
     - 57,813
     - –
     - +0.018 (tree stage)
     - –
     - +0.089
     - –
     - –
     - Clock tree again, held clock wires
   * - trunk-reroute
     - routed database of route-4
     - detailed route of the trunk nets, five trials
     - 1
     - –
     - –
     - –
     - –
     - –
     - –
     - no trial routed clean
     - Clock tree again, held clock wires
   * - signoff-2
     - 84315ff RTL; flow of e3adc12 (``make signoff RECORD=1`` in a clean clone of e27202c, updated three times, each before the stage that had stopped)
     - sign-off, release 1.0
     - 1
     - 57,813
     - 475,651
     - +0.039 (sign-off)
     - 0
     - +0.046 (ff)
     - 0
     - 10 minimum-area markers on 3 open clock nets
     - Second sign-off run
   * - antenna-trial
     - detailed route of signoff-2; antenna stage of 52e86a0 with one diode a pin in its own rounds
     - antenna stage, three tries
     - 1
     - –
     - –
     - –
     - –
     - –
     - –
     - 0 router violations, 4 nets over the antenna rule
     - Third sign-off run
   * - eco-trial
     - routed database and extraction of signoff-2; ECO of 52e86a0 with one diode a pin in its own rounds
     - ECO, three tries
     - 1
     - –
     - –
     - –
     - –
     - –
     - –
     - 0 router violations
     - Third sign-off run
   * - signoff-3
     - 84315ff RTL; flow of 62603b5 (``make signoff RECORD=1`` in a clean clone of aa7582d, updated five times, each before the stage that reads the change)
     - sign-off
     - 1
     - 57,813
     - 476,104
     - +0.063 (sign-off)
     - 0
     - +0.036 (ff)
     - 0
     - 0 markers, 0 router violations
     - Third sign-off run
   * - tree-trials
     - placed database of signoff-3; ``flow/cts.tcl`` with four sets of root and first-level figures (record "Fourth sign-off run")
     - tree, placement estimate
     - 1
     - –
     - –
     - +0.032 (taken tree)
     - 0
     - +0.092
     - –
     - –
     - Fourth sign-off run
   * - antenna-trial-2
     - detailed route of signoff-3; antenna stage of 511678b (diodes moved off trunk wires, freed trunk nets on met3-met4 guides)
     - antenna stage
     - 1
     - –
     - –
     - –
     - –
     - –
     - –
     - 0 router violations, 3 nets over the antenna rule
     - Fourth sign-off run
   * - eco-trials-2
     - routed database and extraction of signoff-3; first ECO pass of 511678b, then three second passes up to the ECO of 3a2b987
     - ECO, two passes
     - 1
     - –
     - –
     - +0.050 (extracted, func)
     - 0
     - +0.051
     - –
     - 0 router violations
     - Fourth sign-off run
   * - signoff-4
     - 84315ff RTL; ``make signoff RECORD=1`` in a clean clone of 511678b, brought forward to 81d14c4 with make stopped and started again; sign-off command run by hand on its build, make's own sign-off step stopped
     - sign-off (SIGNOFF PASS)
     - 1
     - 57,813
     - 477,114
     - +0.121 (sign-off)
     - 0
     - +0.051 (ff)
     - 0
     - 0 markers, 0 router violations
     - Fourth sign-off run
   * - trunk-trials-5
     - global-route database of signoff-4; route scripts of a trial copy (not taken into the flow)
     - detailed route of the trunk nets alone, and in full with met3 tracks in the middle of the rail gaps
     - 1
     - –
     - –
     - –
     - –
     - –
     - –
     - 0 router violations; 116 trunk runs below met3 against 118
     - Fifth sign-off run
   * - signoff-5
     - 84315ff RTL; flow of 81d14c4 (``make signoff RECORD=1`` in a clean clone of 41f88b8, not stopped)
     - sign-off (SIGNOFF PASS)
     - 1
     - 57,813
     - 477,114
     - +0.148 (sign-off)
     - 0
     - +0.051 (ff)
     - 0
     - 0 markers, 0 router violations
     - Fifth sign-off run
   * - trials-7
     - clock tree database of 1d788a9, rebuilt; route scripts of trial copies (not taken into the flow)
     - detailed route of the trunk nets alone, with a sparser grid, moved tree cells or cut pin guides
     - 1
     - –
     - –
     - –
     - –
     - –
     - –
     - 0 router violations; 77 trunk runs below met3 for the released flow, 27 with cut pin guides
     - Trunk layers, seventh attempt
   * - trials-8
     - clock tree database of a61584d (trials 1 to 4 on the released tree of 75ac8ae); ``make trunk-trial`` and the route stage of a61584d in the checkout
     - detailed route of the trunk nets alone; full route to ``route_drt.odb``
     - 1
     - –
     - –
     - -0.145 (global route)
     - -0.747 (global route)
     - –
     - 0
     - 0 router violations; 0 trunk runs below met3 on ``route_drt.odb``, 0 with the trunk nets alone
     - Trunk layers, eighth attempt
   * - signoff-6
     - 84315ff RTL; ``make signoff RECORD=1`` in a clean clone of a61584d with the locked limits beside it, brought forward to 3ddc571 and 194701a with make stopped and started again
     - sign-off (SIGNOFF PASS)
     - 1
     - 57,813
     - 478,187
     - +0.123 (sign-off)
     - 0
     - +0.048 (ff)
     - 0
     - 0 markers, 0 router violations; 26 trunk runs below met3
     - Sixth sign-off run
   * - trials-9
     - clock tree and global route databases of the released flow (content unchanged since a61584d); ``make trunk-trial`` and the route stage of 39e58b3 in the checkout, through the antenna stage
     - trunk pass with antenna rounds; full route to ``route.odb``
     - 1
     - –
     - –
     - –
     - –
     - –
     - 0
     - 0 router violations; 0 trunk runs below met3 on ``route.odb``, 0 trunk nets freed, 2 runs with the trunk nets alone
     - Trunk layers, ninth attempt (antenna rounds)
   * - signoff-7
     - 84315ff RTL; ``make signoff RECORD=1`` in a clean clone of 39e58b3 with the locked limits beside it, run once through
     - sign-off (SIGNOFF PASS, every own check passes)
     - 1
     - 57,813
     - 478,541
     - +0.027 (sign-off)
     - 0
     - +0.054 (ff)
     - 0
     - 0 markers, 0 router violations; 0 trunk runs below met3
     - Seventh sign-off run
   * - trials-10
     - f642a0d; trees of a97a1e4 and its four variants on one placed database, then ``make trunk-trial`` and the route stage of 195d2ed in the checkout, through the antenna stage
     - clock tree trials; full route to ``route.odb``
     - 1
     - 57,909
     - –
     - –
     - –
     - –
     - 0
     - 0 router violations; clock report fails on 4 trunk runs below met3 and 2 clock slews over 0.5 ns (0.583 ns); insertion 3.864 ns, skew 0.536 ns
     - Power recovery: gated SRAM port clocks
   * - signoff-8
     - f642a0d RTL; ``make signoff RECORD=1`` in a clean clone of 501cb7f with the locked limits beside it, run once through
     - sign-off (SIGNOFF FAIL on the die area goal; clock report, scan procedure and views read fail)
     - 1
     - 57,902
     - 482,455
     - +0.048 (sign-off)
     - 0
     - +0.062 (ff, shift)
     - 0
     - 0 markers, 0 router violations; 4 trunk runs below met3; 45.4 mW
     - Power recovery: gated SRAM port clocks
   * - trials-11
     - f642a0d RTL; outline held (36346fe); tree stage, ``make trunk-trial`` and the route stage in the checkout, through the antenna stage
     - full route to ``route.odb``
     - 1
     - 57,909
     - –
     - +0.038 (tree stage)
     - –
     - +0.091 (tree stage)
     - 0
     - 0 router violations; clock report fails on 1 trunk run below met3 and 2 clock slews over 0.5 ns (0.567 ns); insertion 3.879 ns, skew 0.574 ns
     - Power recovery: gated SRAM port clocks
   * - trials-12
     - f642a0d RTL; trees 7 to 10 from the placed database of 36346fe, tree 9 kept (086aba4); ``make trunk-trial`` on trees 9 and 10, the route stage of tree 9 in the checkout, through the antenna stage
     - full route to ``route.odb``
     - 1
     - 57,909
     - –
     - +0.038 (tree stage)
     - –
     - +0.083 (tree stage)
     - 0
     - 0 router violations; clock report passes at ss and ff: 0 trunk runs below met3, worst clock slew 0.430 ns, insertion 3.847 ns, skew 0.469 ns at ss
     - Power recovery: gated SRAM port clocks
   * - signoff-9
     - f642a0d RTL; ``make signoff RECORD=1`` in a clean clone of 086aba4 with the locked limits beside it
     - stopped in the first ECO pass (the incremental global route dropped the double-width rule of a trunk net)
     - 1
     - 57,909
     - –
     - -0.245 (routed, before the ECO)
     - –
     - +0.034 (routed, before the ECO)
     - 0
     - 0 router violations; clock report on ``route.odb`` passes: 0 trunk runs, worst clock slew 0.430 ns, insertion 3.856 ns, skew 0.478 ns at ss
     - Power recovery: gated SRAM port clocks
   * - signoff-10
     - f642a0d RTL; ``make signoff RECORD=1`` in a clean clone of 5155a0a with the locked limits beside it
     - every own check passed on ``final.odb``; the sign-off command failed clocks (pin slew at tt) and electrical (one SRAM output) before the run was ended, no verdict
     - 1
     - 57,909
     - –
     - +0.123 (second ECO pass, ss)
     - –
     - +0.054 (second ECO pass)
     - 0
     - 0 router violations; clock report on ``final.odb`` passes: 0 trunk runs, worst clock slew 0.427 ns, insertion 3.858 ns, skew 0.484 ns at ss
     - Power recovery: gated SRAM port clocks
   * - trials-13
     - f642a0d RTL; trees 11 to 13 from the placed database of be117dc, tree 13 kept (b9a438b); ``make trunk-trial`` on each, ``make macro-hold`` on trees 12 and 13
     - clock tree and trunk trial
     - 1
     - 57,902
     - –
     - +0.017 (tree stage)
     - 0
     - +0.089 (tree stage)
     - –
     - trunk trial 0, 4 and 1 runs below met3; tree 13 at 3.517 ns insertion and 0.264 ns skew by the clock report (placement wires)
     - Power recovery: gated SRAM port clocks
   * - signoff-11
     - f642a0d RTL; ``make signoff RECORD=1`` in a clean clone of be117dc (tree 12) with the locked limits beside it, run once through
     - sign-off (SIGNOFF PASS from the command; the clock report fails, not signed off)
     - 1
     - 57,902
     - 481,278
     - +0.112 (sign-off)
     - 0
     - +0.053 (ff)
     - 0
     - 0 router violations, DRC and LVS clean; clock report fails: 2 trunk runs below met3, skew 0.645 ns at ss
     - Power recovery: gated SRAM port clocks
   * - signoff-12
     - f642a0d RTL; ``make signoff RECORD=1`` in a clean clone of b9a438b (tree 13) with the locked limits beside it
     - stopped in the second ECO pass (GRT-0703 in ``repair_timing``)
     - 1
     - 57,902
     - –
     - +0.081 (first ECO pass, ss)
     - 0
     - +0.052 (first ECO pass)
     - 0
     - 0 router violations; clock report on ``route.odb``: 0 trunk runs below met3, skew 0.640 ns at ss
     - Power recovery: gated SRAM port clocks
   * - signoff-13
     - f642a0d RTL; ``make signoff RECORD=1`` in a clean clone of c62dd5e (tree 13) with the locked limits beside it, run once through
     - sign-off (SIGNOFF PASS from the command; the clock report fails, not signed off)
     - 1
     - 57,902
     - 481,982
     - +0.120 (sign-off)
     - 0
     - +0.052 (ff)
     - 0
     - 0 router violations, DRC and LVS clean; both ECO passes ran through; clock report fails: skew 0.636 ns at ss
     - Power recovery: gated SRAM port clocks
   * - trials-15
     - f642a0d RTL; trees 14 (1898e1d, routed corrections) and 15 (9897c68, chains off other tree cells) from the placed database of b9a438b; ``make trunk-trial`` on each, ``make macro-hold`` on tree 15
     - clock tree and trunk trial
     - 1
     - 57,902
     - –
     - +0.039 (tree stage)
     - 0
     - +0.094 (tree stage)
     - –
     - trunk trial 1 and 0 runs below met3; tree 15 expects 3.805 ns insertion and 0.240 ns skew with the corrections
     - Power recovery: gated SRAM port clocks
   * - signoff-14
     - f642a0d RTL; ``make signoff RECORD=1`` in a clean clone of 9897c68 (tree 15) with the locked limits beside it, run once through; then ``signoff run --release`` on its build
     - sign-off (SIGNOFF PASS; every project check passes; release 1.4)
     - 1
     - 57,902
     - 484,274
     - +0.106 (sign-off)
     - 0
     - +0.054 (ff)
     - 0
     - 0 router violations, DRC and LVS clean; clock report passes: 0 trunk runs below met3, 3.861 ns insertion and 0.368 ns skew at ss
     - Power recovery: gated SRAM port clocks
   * - trials-16
     - 3d95071 RTL (timing rule, STATUS read); ``make route`` in a worktree with the corrections of b9a438b's route, stopped in the antenna stage; ``make clock-corrections``'s script on its ``route_drt.odb``
     - detailed route
     - 1
     - –
     - –
     - -0.275 (global route, after repair)
     - -2.624
     - +0.027 (global route)
     - 0
     - 0 router violations; clock report on ``route_drt.odb`` fails: 4.344 ns insertion, 0.866 ns skew, 2 trunk runs below met3
     - Release 1.5: timing rule and STATUS read
   * - signoff-15
     - 3d95071 RTL; ``make signoff RECORD=1`` in a clean clone of 8c3835c (corrections from trials-16) with the locked limits beside it
     - antenna stage (stopped there; ECO, finish and sign-off not run)
     - 1
     - –
     - –
     - -0.312 (global route, after repair)
     - -2.218
     - +0.010 (global route)
     - 0
     - 0 router violations; clock report on ``route_drt.odb`` fails on 4 trunk runs below met3 (5.7 to 10.7 um); 3.890 ns insertion and 0.322 ns skew at ss
     - Release 1.5: timing rule and STATUS read
   * - signoff-16
     - 3d95071 RTL; ``make signoff RECORD=1`` in a clean clone of 954c7b9 (trunk nets with runs below met3 routed again alone), run once through; lock check run on its own afterwards with the locked limits beside the clone
     - sign-off (SIGNOFF PASS; every project check passes; release 1.5)
     - 1
     - 58,951
     - 490,079
     - +0.107 (sign-off)
     - 0
     - +0.044 (ff)
     - 0
     - 0 router violations, DRC and LVS clean; clock report passes: 0 trunk runs below met3, 3.891 ns insertion and 0.320 ns skew at ss
     - Release 1.5: timing rule and STATUS read
