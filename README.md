# Riverain-DFE

Riverain-DFE is the receive equalizer of an eCall telematics modem: a two-branch space-time MMSE decision-feedback equalizer for GSM/EDGE 8PSK normal bursts. It takes two antennas at two samples per symbol, estimates the channel and the noise-plus-interference covariance of each burst, solves for 16 feedforward and 4 feedback taps, and delivers three max-log LLRs per data symbol to the channel decoder. It is one flat block on sky130hd (sky130_fd_sc_hd) with seven kit SRAMs, built for 78 MHz and AEC-Q100 Grade 3.

**Signed-off design: release 1.4 (tag v1.4).** Release 1.4 gates the SRAM port clocks for power. Run signoff-14 is `make signoff RECORD=1` in a clean clone of commit 9897c68 with an empty build folder and the locked limits beside it, run once through without a stop in 3 hours 3 minutes (record "Power recovery: gated SRAM port clocks", section "Release run signoff-14"). Its sign-off step gave SIGNOFF PASS at `riverain_dfe`: 29 checks passed, lock included, and frozen, rebuilt, levels, faults and record were not applicable. `signoff run --release` on the same build then gave SIGNOFF PASS with 30 checks passed, record included. Every project check passes, the clock report included, with every clock trunk on met3 and met4. The workload draws 45.9 mW in the sign-off power check, against 74.9 mW in release 1.3. The plan's insertion and skew targets (3.5 ns and 0.25 ns) are still missed. The figures stay within the requirements' limits, and both targets stand in the pending list.

Release 1.4 is the commit that records run signoff-14, and the integration notes describe it. Release 1.3 (tag v1.3) records run signoff-7 (record "Seventh sign-off run"), the last design without the SRAM port gates. Release 1.2 (tag v1.2) records run signoff-6, which passed the sign-off command with 26 trunk runs below met3 and was not signed off (record "Sixth sign-off run"). Release 1.1 (tag v1.1) records run signoff-5, and release 1.0 (tag v1.0) run signoff-2.

**RTL freeze** is declared on the RTL of commit f642a0d, the gated SRAM port clocks of release 1.4: 57,902 standard cells and seven SRAMs after synthesis (sign-off's count in signoff-8). The earlier freeze, on the RTL of 84315ff (57,813 cells, 360,419 um2), opened for this change only, with the power report of signoff-7 as the reason. From here an RTL change needs a reason from a report, a review or a failing test.

The design is flat, so the flat timing that sign-off reports is the block's own timing.

![Routed block, run signoff-14: met2 to met5](runs/riverain_dfe_signoff-14.png)

## Targets and results

Figures come from run signoff-14 (RTL of f642a0d, flow of 9897c68) unless the row names another run. Timing is at ss 1.60 V 100 C with the grade derates unless a corner is named. SRAM timing rests on the kit's typical-only Liberty and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| burst latency, last sample to last LLR | 45,000 cycles | 15,685 (to the first LLR at the port) | bench `test=workload` |
| burst interval, samples back to back | 45,000 cycles | 15,672 | bench `test=backtoback` |
| fixed point against float64 at raw BER 1e-2 | 0.2 dB | at most 0.06 dB | model accuracy run, seed 1 |
| setup, both modes, ss tt ff | 0 violations | met: +0.106 ns ss, +3.763 ns tt, +4.512 ns ff (func); shift +16.688 ns at ss | signoff-14 |
| hold, both modes, ss tt ff | 0 violations | met: +0.230 ns ss, +0.110 ns tt, +0.054 ns ff (func); shift +0.292, +0.110 and +0.054 ns | signoff-14 |
| clock insertion at ss with aging | 4.0 ns (target 3.5) | 3.861 ns, over the target (best 3.754 ns, signoff-1 routed) | signoff-14 clock report |
| clock skew | 0.6 ns (target 0.25) | 0.368 ns ss, 0.158 ns ff, over the target (best routed so far) | signoff-14 clock report |
| clock net slew | 0.5 ns | met: 0.417 ns at `clk_dsp_tap_345/A` at ss | signoff-14 clock report |
| clock pin slew at tt | 150 ps | met: 135.0 ps worst, 0 of 5,129 pins over (sign-off clocks check) | signoff-14 |
| clock trunk on met3 and met4 only | no run over 5 um below met3 | met: 0 runs on either clock | signoff-14 clock report |
| clock trunk double spacing | 0.60 um on met3 and met4 | met: 0 places below, closest 0.610 um | signoff-14 trunk spacing check |
| global route overflow | 0 | 0 | signoff-14 |
| detailed route, opens and rules | clean | clean: 0 opens, shorts or violations on 62,947 signal nets | signoff-14 |
| antennas | clean | clean: 0 nets | signoff-14 |
| data slew | 1.0 ns | met: 0 pins over at any corner, worst 0.762 ns at an SRAM address pin at ss | signoff-14 |
| static IR drop per rail | 2% | 0.13% (2.33 mV on vssd1) at 45.9 mW | signoff-14 |
| workload power (release 1.4 target) | 50 mW, of it at most 5 mW on the SRAM clock pins; the 28.0 mW that sign-off adds for the SRAMs is fixed | met: 45.9 mW, 0.9 mW SRAM Liberty part (74.9 mW and 27.6 mW in release 1.3, signoff-7) | signoff-14 power check |
| DRC | clean | clean: 236 rules, no marker (density not checked by the command) | signoff-14 |
| LVS | clean | clean: 441,490 instances, 62,971 nets, 173 ports | signoff-14 |
| starting utilization | 45% | 45.06% | place-3 |
| aspect ratio | 1.4 | 2600.84 x 1857.76 um core (1.40) | place-3 |
| outline | 4,950,000 um2 | 4,945,393 um2 (2631.20 x 1879.52 um) | signoff-14 |
| scan | 8 chains within 5% | 641 flops in each chain, 1 lockup latch | signoff-14 |
| synthesized cells | 114,000 (1.5 x 76,000) | 57,902 standard cells and 7 SRAMs with LANES=1 | signoff-14 |
| RTL coverage, lines and branches | 90% | 99.4% and 98.2% | signoff-14 coverage check |
| mutants caught, all and control | 85% and 70% | 90% and 90% | signoff-14 mutants check |

## Release 1.4

Each SRAM port's clock now passes through its own clock gate, enabled by the port's registered chip select, and the wrapper read stages are clocked only in the cycle in which they capture (25 gates). In the tree each port gate stands beside its macro clock pin in place of a tap, under a group buffer that also drives the taps of the registers that launch into that port. The record "Power recovery: gated SRAM port clocks" holds every run of the change.

| figure | signoff-7 (release 1.3) | signoff-14 (release 1.4) |
|---|---|---|
| workload power | 74.9 mW | 45.9 mW |
| SRAM Liberty part (clock pins and leakage) | 27.6 mW | 0.9 mW |
| clock network / sequential / combinational | 9.9 / 7.2 / 2.2 mW | 9.5 / 5.2 / 2.2 mW |
| setup, func, ss / tt / ff | +0.027 / +3.740 / +4.450 ns | +0.106 / +3.763 / +4.512 ns |
| hold, func, ss / tt / ff | +0.218 / +0.086 / +0.054 ns | +0.230 / +0.110 / +0.054 ns |
| clk_dsp insertion / skew at ss | 3.794 / 0.521 ns | 3.861 / 0.368 ns |
| worst clock net slew at ss | 0.469 ns | 0.417 ns |
| clock pin slew at tt | 121.8 ps | 135.0 ps |
| trunk runs below met3 | 0 | 0 |
| static IR drop | 0.24% | 0.13% |
| placed cell area / die area | 478,541 / 4,945,393 um2 | 484,274 / 4,945,393 um2 |

The earlier release runs of the change were not signed off. Signoff-8 failed on the die area goal, two clock slews and four trunk runs. Signoff-10 failed the sign-off clock check on 22 register clock pins at tt, which relays drove directly over long runs. Signoff-11 and signoff-13 passed the sign-off command, but their routed trees failed the clock report on skew (0.645 and 0.636 ns at ss against 0.6 ns). Signoff-9 and signoff-12 stopped in the ECO.

The skew came from the signal wires that are routed beside, over and under the trunk. By region they add 3% to 64% to a trunk net's capacitance, which neither the placement estimate nor the trunk nets routed alone can see. The tree stage now balances each group and tap on its estimated arrival plus the difference between routed and estimated arrival that a routed database of the earlier tree showed at its input (`flow/clock_corrections.txt`, made by `make clock-corrections` from signoff-12's route). The tree expected 0.240 ns of skew with those corrections, and signoff-14 routed to 0.368 ns. The corrections are looked up by the names of groups and taps. A change of the tree's structure or of the floorplan therefore needs them made again from a route.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact model and float64 reference (`model/`), the RTL (`rtl/`, one lane, frozen), unit benches against the model (`tests/units/`), the top-level testbench from the interface specification (`tb/`), the constraints for both modes, the grade set-up script (`grade3/grade3.tcl`, which names nothing of this block and takes its SRAMs from the caller), the flow from synthesis to GDS, the hand-off views, the derated timing reports and the integration notes. In signoff-14 every sign-off check passes: lock, design, size, structure, crossings, bench, coverage, mutants, gatesim, equivalence, rtl, placement, macros, grid, power, IR, corners, SDC, constrained, exceptions, slack, clocks, electrical, routing, antenna, DRC, LVS, parasitics and goals. So do the project's own checks: the clock report with every trunk on met3 and met4, the floorplan and scan check, the SDC derate check, the four-state X-check, the scan shift simulation through every chain, the scan procedure check, the views read as a parent would, the trunk spacing check, and the fault cases that CI runs.

The trunk nets are routed first and alone in the route stage, with met1 and met2 closed outside windows of 1.355 um around their pins. Rounds of the antenna repair in that pass give them their diodes, each diode with a window of its own, and no later router run routes a trunk net again (record "Trunk layers, ninth attempt (antenna rounds)"). The antenna stage and the ECO place new cells under blockages over the trunk wires, and they stop and name the net if a trunk net would have to be routed again (`make antenna-trunk-fault`).

Open, each with its figure and cause in `signoff/pending` or the record "Power recovery: gated SRAM port clocks":

- the plan's insertion (3.5 ns) and skew (0.25 ns) targets: 3.861 ns and 0.368 ns at ss in signoff-14, within the limits; a second pass of the clock corrections, taken from signoff-14's route, was not run
- five surviving mutants in signoff-14, as in signoff-8 and signoff-11 (4, 19, 28, 101 and 106), four of them equivalent at the ports and one that needs 128 bursts; release 1.3's record gives each one's reason (`runs/function.rst`, which also lists mutant 26, not among these survivors)
- the timing models hold for the transition of the SDC view's driving cell at each pin, and the shift models bind every arc to both clock pins (see the integration notes)
- the cause of the global router's GRT-0703 inside the ECO's setup repair (signoff-12) is not known; the setup repair now skips buffer removal, and signoff-13 and signoff-14 ran both ECO passes through
- in signoff-14 the ECO's first pass ended at -0.327 ns on one net of 0.119 pF and was not analysed; the second pass was clean at +0.106 ns and was kept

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
| `make cts route eco finish views` | the back-end stages: clock tree, routing (global route, the trunk nets routed alone, the other nets with the trunk wires held, then the diodes that detailed routing still needs, placed and routed with the trunk wires held), ECO, fill and GDS, and the hand-off views (LEF, a late and an early Liberty for each mode and corner with the grade derates, SPEF for each corner, SDC for each mode, and the block's own port slacks that the views read compares against), each written in a session of its own. The ECO's result is kept only when extraction shows no figure worse than the routed database's in either mode, clocks included |
| `make timing-reports` | the derated timing reports of the final database, one session for each mode and corner, into `build/riverain_dfe/timing/` |
| `make views-read` | the hand-off views read as a parent would: the abstract placed in a top floorplan and its pins against the integration notes' pin table, the GDS against the abstract, and each mode's and corner's timing model against the port budgets of its SDC and against the block's own port slacks, into `build/riverain_dfe/views_read/` |
| `make signoff` | the whole flow to GDS and hand-off views, the project's own checks (clock report on the final database at ss and ff with the trunk spacing check, floorplan and scan check, SDC derate check, X-check, scan shift simulation, scan procedure check, views read) and the full sign-off run in both modes; `RECORD=1` writes the run's figures to `runs/signoff.csv` |
| `make trunk-trial` | the trunk nets routed alone on the clock tree database with the route stage's rules and antenna rounds, the trunk nets that the repair would still take, and the clock report's count of their runs below met3 |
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
