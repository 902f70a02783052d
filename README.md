# Riverain-DFE

Riverain-DFE is the receive equalizer of an eCall telematics modem: a two-branch space-time MMSE decision-feedback equalizer for GSM/EDGE 8PSK normal bursts. It takes two antennas at two samples per symbol, estimates the channel and the noise-plus-interference covariance of each burst, solves for 16 feedforward and 4 feedback taps, and delivers three max-log LLRs per data symbol to the channel decoder. It is one flat block on sky130hd (sky130_fd_sc_hd) with seven kit SRAMs, built for 78 MHz and AEC-Q100 Grade 3.

**Signed-off design: release 1.5.** Release 1.5 mends two faults of release 1.4's RTL: a burst whose strongest path landed on channel tap 4 was lost at any SNR, and a STATUS read right behind a configuration write showed CONFIG_PENDING 0. Its release run, signoff-16, is `make signoff RECORD=1` in a clean clone of commit 954c7b9 with an empty build folder and the locked limits beside it (record "Release 1.5: timing rule and STATUS read"). The sign-off command gives SIGNOFF PASS on it with the unread-input waiver narrowed to `ahb_hwdata[31:9]`, and every project check passes, the clock report with every trunk on met3 and met4 included. Clock insertion and skew stay within the limits and over the plan's targets. The targets table below is that of release 1.5.

Release 1.5 is the commit that records run signoff-16, and the integration notes describe it. Release 1.4 (commit b9bd72c) records run signoff-14 (record "Power recovery: gated SRAM port clocks") and holds both faults. Release 1.3 (commit b916687) records run signoff-7 (record "Seventh sign-off run"). Release 1.2 (commit 53fb633) records run signoff-6, which passed the sign-off command with 26 trunk runs below met3 and was not signed off (record "Sixth sign-off run"). Release 1.1 (commit ba162a6) records run signoff-5, and release 1.0 (commit ec6e9c8) run signoff-2. No release kept an ECO patch or a metal-change script, so none lies in the tree: each was laid out again from synthesis.

**RTL freeze** is declared on the RTL of commit 3d95071, which the sign-off command's bench, coverage and mutants checks passed in signoff-16. The freeze of release 1.4 (RTL of f642a0d) opened for the two faults above only, each with its failing case. From here an RTL change needs a reason from a report, a review or a failing test.

The design is flat, so the flat timing that sign-off reports is the block's own timing.

![Routed block, run signoff-16: met2 to met5](runs/riverain_dfe_signoff-16.png)

## Targets and results

Figures come from run signoff-16 (RTL of 3d95071, flow of 954c7b9), release 1.5, unless the row names another run. Timing is at ss 1.60 V 100 C with the grade derates unless a corner is named. SRAM timing rests on the kit's typical-only Liberty and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| burst latency, last sample to last LLR | 45,000 cycles | 15,685 (to the first LLR at the port) | signoff-16 bench `test=workload` |
| burst interval, samples back to back | 45,000 cycles | 15,672 | signoff-16 bench `test=backtoback` |
| fixed point against float64 at raw BER 1e-2 | 0.2 dB | at most 0.07 dB | model accuracy run, seed 1 |
| setup, both modes, ss tt ff | 0 violations | met: +0.107 ns ss, +3.632 ns tt, +4.545 ns ff (func); shift +16.542 ns at ss | signoff-16 |
| hold, both modes, ss tt ff | 0 violations | met: +0.312 ns ss, +0.113 ns tt, +0.044 ns ff (func); shift +0.316, +0.140 and +0.054 ns | signoff-16 |
| clock insertion at ss with aging | 4.0 ns (target 3.5) | 3.891 ns, over the target (best 3.754 ns, signoff-1 routed) | signoff-16 clock report |
| clock skew | 0.6 ns (target 0.25) | 0.320 ns ss, 0.149 ns ff, over the target (best routed so far) | signoff-16 clock report |
| clock net slew | 0.5 ns | met: 0.474 ns at `clk_dsp_tap_98/A` at ss | signoff-16 clock report |
| clock pin slew at tt | 150 ps | met: 129.8 ps worst, 0 of 5,246 pins over (sign-off clocks check) | signoff-16 |
| clock trunk on met3 and met4 only | no run over 5 um below met3 | met: 0 runs on either clock | signoff-16 clock report |
| clock trunk double spacing | 0.60 um on met3 and met4 | met: 0 places below, closest 0.626 um | signoff-16 trunk spacing check |
| global route overflow | 0 | 0 | signoff-16 |
| detailed route, opens and rules | clean | clean: 0 router violations, 0 opens or shorts | signoff-16 |
| antennas | clean | clean | signoff-16 |
| data slew | 1.0 ns | met: 0 pins over at any corner, worst 0.812 ns at an SRAM address pin at ss | signoff-16 |
| static IR drop per rail | 2% | 0.13% (2.34 mV on vssd1) at 46.0 mW | signoff-16 |
| workload power (release 1.4 target) | 50 mW, of it at most 5 mW on the SRAM clock pins; the 28.0 mW that sign-off adds for the SRAMs is fixed | met: 46.0 mW, 0.9 mW SRAM Liberty part | signoff-16 power check |
| DRC | clean | clean: 236 rules, no marker (density not checked by the command) | signoff-16 |
| LVS | clean | clean: 442,067 instances, 63,987 nets, 173 ports | signoff-16 |
| starting utilization | 45% | 45.20% of the held outline | signoff-16 floorplan |
| aspect ratio | 1.4 | 2600.84 x 1857.76 um core (1.40) | signoff-16 |
| outline | 4,950,000 um2 | 4,945,393 um2 (2631.20 x 1879.52 um) | signoff-16 |
| scan | 8 chains within 5% | 656 flops in chains 0 to 4, 655 in chains 5 to 7, 1 lockup latch | signoff-16 |
| synthesized cells | 114,000 (1.5 x 76,000) | 58,951 standard cells and 7 SRAMs with LANES=1 | signoff-16 |
| RTL coverage, lines and branches | 90% | 99.4% and 98.2% | signoff-16 coverage check |
| mutants caught, all and control | 85% and 70% | 90% and 90% | signoff-16 mutants check |

## Release 1.5

The channel estimator took the first largest of the five-tap window energies as the burst timing. A single path lies in up to five windows of nearly equal energy, and the first of them put a path one or more symbols late on tap 4, which the decision column of the feedforward filter does not hold, so the burst was lost at any SNR. The estimator now moves that window one lag later when its last lag is more than 8 times its first, in the RTL, the bit-exact model and the float64 reference. A single path whose training starts anywhere from three symbols early to seven late (stream position 58 to 68) decodes. The plan (Channel estimate and timing) gives the rule, its argument and its limits, and the design review record holds the two readings of the change. The register file now returns CONFIG_PENDING 1 in a STATUS read whose address phase is a configuration write's data phase.

| figure | signoff-14 (release 1.4) | signoff-16 (release 1.5) |
|---|---|---|
| mutants survived, by number | 4, 19, 28, 101, 106 | 4, 19, 28, 102, 108 (the same five mutants, numbered anew) |
| special case slots in the bench | 12 | 17 (five whose timing moves) |
| clk_dsp insertion / skew at ss | 3.861 / 0.368 ns | 3.891 / 0.320 ns |
| trunk runs below met3 over 5 um | 0 | 0 (4 trunk nets routed again alone in the route stage) |
| scan flops, chains 0 to 4 / 5 to 7 | 641 / 641 | 656 / 655 |
| starting utilization of the held outline | 45.08% | 45.20% |

The clock tree balances each group and tap on its estimated arrival plus the difference between routed and estimated arrival that a route of the same placement showed at its input (`flow/clock_corrections.txt`, made by `make clock-corrections`). The signal wires routed beside, over and under the trunk add 3% to 64% to a trunk net's capacitance by region, which no placement figure sees. The new netlist placed differently, so the file was made again from the route of commit 3d95071 (run trials-16), whose tree had been balanced on the old file and routed to 4.344 ns of insertion and 0.866 ns of skew, both over the limits. The corrections are looked up by the names of groups and taps, so any change of the netlist, the placement or the tree's structure needs them made again from a route.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact model and float64 reference (`model/`), the RTL (`rtl/`, one lane, frozen), unit benches against the model (`tests/units/`), the top-level testbench from the interface specification (`tb/`), the constraints for both modes, the grade set-up script (`grade3/grade3.tcl`, which names nothing of this block and takes its SRAMs from the caller), the flow from synthesis to GDS, the hand-off views, the derated timing reports and the integration notes. In signoff-16 every sign-off check passes: lock (run on its own, see below), design, size, structure, crossings, bench, coverage, mutants, gatesim, equivalence, rtl, placement, macros, grid, power, IR, corners, SDC, constrained, exceptions, slack, clocks, electrical, routing, antenna, DRC, LVS, parasitics and goals. So do the project's own checks: the clock report with every trunk on met3 and met4, the floorplan and scan check, the SDC derate check, the four-state X-check, the scan shift simulation through every chain, the scan procedure check, the views read as a parent would, the trunk spacing check, and the fault cases that CI runs.

The trunk nets are routed first and alone in the route stage, with met1 and met2 closed outside windows of 1.355 um around their pins. Rounds of the antenna repair in that pass give them their diodes, each diode with a window of its own, and no later router run routes a trunk net again (record "Trunk layers, ninth attempt (antenna rounds)"). Where the windows of neighbouring tree cells overlap, a trunk net can still run on met1 between its own pins, so each trunk net that runs more than 5 um below met3 is then routed again in a session of its own, with the other trunk wires held and only its own windows open (record "Release 1.5: timing rule and STATUS read"). The antenna stage and the ECO place new cells under blockages over the trunk wires, and they stop and name the net if a trunk net would have to be routed again (`make antenna-trunk-fault`).

Open, each with its figure and cause in `signoff/pending` or the record "Release 1.5: timing rule and STATUS read":

- the plan's insertion (3.5 ns) and skew (0.25 ns) targets: 3.891 ns and 0.320 ns at ss in signoff-16, within the limits; a second pass of the clock corrections, from signoff-16's route, was not run
- a channel with a path beyond correlation lag 11 can be lost at any SNR through that path's image 8 lags earlier (9, 3 and 9 of 1,000 noiseless bursts of the two-path and three-path channels at the end of the range, the same under the earlier timing rule); a 16-lag correlation would remove most of it and was not taken (plan, Channel estimate and timing; design review T2)
- five surviving mutants (4, 19, 28, 102 and 108 in signoff-16; 101 and 106 in signoff-14), four of them equivalent at the ports and one that needs 128 bursts; release 1.3's record gives each one's reason (`runs/function.rst`, which also lists mutant 26, not among these survivors)
- under the new timing rule the special burst of seed 213 no longer has a solver sum that cancels to its last 5 bits (its worst keeps 9), while those of seed 210 and of the noiseless full-scale flat burst still have one each, by a model probe that was not kept
- the timing models hold for the transition of the SDC view's driving cell at each pin, and the shift models bind every arc to both clock pins (see the integration notes)
- the cause of the global router's GRT-0703 inside the ECO's setup repair (signoff-12) is not known; the setup repair skips buffer removal, and signoff-13, signoff-14 and signoff-16 ran both ECO passes through
- in signoff-16 the ECO's first pass ended at -0.033 ns on one endpoint and was not analysed; the second pass was clean at +0.108 ns and was kept
- the full sign-off run found no locked limits beside its clone and counted the lock check as not applicable; the lock check run on its own afterwards, with the limits beside the clone, passed

The antenna stage repeated exactly for the flows of signoff-5 and signoff-6: two runs on one routed database gave the same database byte for byte. That test was not run on the flows of signoff-7 and later. The clone's trunk rounds, signal pass, antenna stage and first ECO pass printed the same report lines as the checkout's run of the same commit, time lines aside.

## Running it

The machine needs `signoff` (the project's sign-off command; only its SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy, and the sky130A kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the CI checks, which `.ci/run` calls: model tests and planted model faults, the X-check, the ECO comparison on good and bad summaries, the views read and the trunk spacing check on small fault blocks, sign-off's lock, design, bench, mutants and coverage, the flow through placement, the floorplan and scan check, the SDC derate check with its fault case, the scan procedure check and `signoff run --early` on the placed database, then the count of its targets that passed and failed |
| `make bench` | the ten top-level bench runs; `make bench-faults` the planted bench faults |
| `make units` | every unit bench against the model |
| `make model` | regenerates the numeric package and the test vectors from the model |
| `make synth floorplan pdn place` | the flow stages, each saving a database under `build/riverain_dfe/` |
| `make cts route eco finish views` | the back-end stages: clock tree, routing (global route, the trunk nets routed alone, then each trunk net that still runs below met3 alone with the others held, the other nets with the trunk wires held, then the diodes that detailed routing still needs, placed and routed with the trunk wires held), ECO, fill and GDS, and the hand-off views (LEF, a late and an early Liberty for each mode and corner with the grade derates, SPEF for each corner, SDC for each mode, and the block's own port slacks that the views read compares against), each written in a session of its own. The ECO's result is kept only when extraction shows no figure worse than the routed database's in either mode, clocks included |
| `make timing-reports` | the derated timing reports of the final database, one session for each mode and corner, into `build/riverain_dfe/timing/` |
| `make views-read` | the hand-off views read as a parent would: the abstract placed in a top floorplan and its pins against the integration notes' pin table, the GDS against the abstract, and each mode's and corner's timing model against the port budgets of its SDC and against the block's own port slacks, into `build/riverain_dfe/views_read/` |
| `make signoff` | the whole flow to GDS and hand-off views, the project's own checks (clock report on the final database at ss and ff with the trunk spacing check, floorplan and scan check, SDC derate check, X-check, scan shift simulation, scan procedure check, views read) and the full sign-off run in both modes; `RECORD=1` writes the run's figures to `runs/signoff.csv` |
| `make trunk-trial` | the trunk nets routed alone on the clock tree database with the route stage's rules, antenna rounds and single-net sessions, the trunk nets that the repair would still take, and the clock report's count of their runs below met3 |
| `make clock-corrections` | writes `flow/clock_corrections.txt` from this build's routed database: routed minus estimated clock arrival at the input of every tree cell, which the tree stage adds when it balances; made by hand from a build of the commit that the file then names |
| `make antenna-trunk-fault` | the fault case of the antenna stage: the last diode of the trunk pass taken out of the routed database, after which the stage must stop and name its trunk net |
| `make macro-hold` | hold at every SRAM data, address and control pin in each mode and corner, on the tree stage's database (`HOLD_DB` for another) |
| `make power-duty power-predict` | the port and read-stage duties of the bench's workload run, and the SRAM clock-pin power that the Liberty gives for them |
| `make power-report` | the flow's own power report by group, unit and instance, from a gate-level SAIF of the workload on the final netlist (`POWER_SOURCE` names another build folder); about 40 minutes |
| `make gate-image` | a picture of the solver's clock gate, its group buffers and the trunk wires around them, from the final database |
| `make check derate scan-procedures` | the floorplan and scan check, the SDC derate check and the scan procedure check on the placed database |

`build/` is where every result goes. It may be a link to a cache folder, and `make` rebuilds everything in it from committed files. Every source file that a stage reads (RTL, flow scripts, constraints, the grade set-up script) is represented by a content stamp, `build/riverain_dfe/stamps/<path>.sha256`, which make checks on every call and rewrites only when the file's SHA-256 changes. A fresh checkout with new file dates therefore rebuilds nothing, and a stage runs again only when the content of one of its sources, or a database it reads, has changed.

## Layout of the repository

- `doc/`: the plan (specification, arithmetic, budgets), the interface specification, integration notes and the design review record
- `rtl/`: SystemVerilog, one module per file; `dfe_numeric_pkg.sv` is generated by `model/gen_numeric_pkg.py`
- `model/`: the bit-exact model, float64 reference, direct solve and vector generator
- `tb/`, `tests/`: the top-level bench, unit benches, X-check, scan shift simulation, model tests, and the generated vectors in `tests/cases/`
- `constraints/`, `grade3/`, `flow/`: SDC by mode, the grade set-up script and the flow scripts
- `signoff/`: the locked limits, the sign-off configuration and the pending list
- `runs/`: the table of runs, records and the layout picture
