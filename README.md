# Riverain-DFE

Riverain-DFE is the receive equalizer of an eCall telematics modem: a two-branch space-time MMSE decision-feedback equalizer for GSM/EDGE 8PSK normal bursts. It takes two antennas at two samples per symbol, estimates the channel and the noise-plus-interference covariance of each burst, solves for 16 feedforward and 4 feedback taps, and delivers three max-log LLRs per data symbol to the channel decoder. It is one flat block on sky130hd (sky130_fd_sc_hd) with seven kit SRAMs, built for 78 MHz and AEC-Q100 Grade 3.

**Signed-off design: release 1.3 (tag v1.3).** Main also holds the release 1.4 change, which gates the SRAM port clocks for power and is not signed off. Its release run signoff-11 passed the sign-off command at 45.5 mW, but the project's clock report fails on clock skew at ss (0.645 ns against 0.6 ns) and two trunk runs below met3 (see Release 1.4 below).

**Signed off (release 1.3).** Run signoff-7 is `make signoff RECORD=1` in a clean clone of commit 39e58b3 with an empty build folder and the locked limits beside it, run once through without a stop in 3 hours 11 minutes (record "Seventh sign-off run"). Its sign-off step gave SIGNOFF PASS at `riverain_dfe`: 29 checks passed, lock included, and frozen, rebuilt, levels, faults and record were not applicable. `signoff run --release` on the same build then gave SIGNOFF PASS with 30 checks passed, record included. Timing is met in both modes at ss, tt and ff, electrical is clean, and routing, antennas, DRC, LVS, parasitics, IR, power and clocks are clean. Every project check passes, the clock report included: no clock trunk runs below met3, where signoff-6 had 26 such runs. The plan's insertion and skew targets (3.5 ns and 0.25 ns) are still missed after three attempts. The figures stay within the requirements' limits, and both targets stand in the pending list.

Release 1.3 is the commit that records run signoff-7, and the integration notes describe it. Release 1.2 (tag v1.2) records run signoff-6, which passed the sign-off command with 26 trunk runs below met3 and was not signed off (record "Sixth sign-off run"). Release 1.1 (tag v1.1) records run signoff-5, and release 1.0 (tag v1.0) run signoff-2.

**RTL freeze** is declared on the RTL of commit f642a0d, the gated SRAM port clocks of release 1.4: 57,902 standard cells and seven SRAMs after synthesis (sign-off's count in signoff-8). The earlier freeze, on the RTL of 84315ff (57,813 cells, 360,419 um2), opened for this change only, with the power report of signoff-7 as the reason. From here an RTL change needs a reason from a report, a review or a failing test.

The design is flat, so the flat timing that sign-off reports is the block's own timing.

![Routed block, run signoff-7: met2 to met5](runs/riverain_dfe_final.png)

## Targets and results

Figures come from run signoff-7 (RTL of 84315ff, flow of 39e58b3) unless the row names another run. Timing is at ss 1.60 V 100 C with the grade derates unless a corner is named. SRAM timing rests on the kit's typical-only Liberty and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| burst latency, last sample to last LLR | 45,000 cycles | 15,685 (to the first LLR at the port) | bench `test=workload` |
| burst interval, samples back to back | 45,000 cycles | 15,672 | bench `test=backtoback` |
| fixed point against float64 at raw BER 1e-2 | 0.2 dB | at most 0.06 dB | model accuracy run, seed 1 |
| setup, both modes, ss tt ff | 0 violations | met: +0.027 ns ss, +3.740 ns tt, +4.450 ns ff (func) | signoff-7 |
| hold, both modes, ss tt ff | 0 violations | met: +0.218 ns ss, +0.086 ns tt, +0.054 ns ff, the same in shift | signoff-7 |
| clock insertion at ss with aging | 4.0 ns (target 3.5) | 3.794 ns, over the target after three attempts (best 3.754 ns, signoff-1 routed) | signoff-7 clock report |
| clock skew | 0.6 ns (target 0.25) | 0.521 ns ss, 0.179 ns ff, over the target after three attempts (best 0.443 ns, signoff-1 routed) | signoff-7 clock report |
| clock net slew | 0.5 ns | met: 0.469 ns at `clk_dsp_tap_170/A` at ss | signoff-7 clock report |
| clock pin slew at tt | 150 ps | met: 121.8 ps worst, 0 of 5,107 pins over (sign-off clocks check) | signoff-7 |
| clock trunk on met3 and met4 only | no run over 5 um below met3 | met: 0 runs on either clock (26 in signoff-6) | signoff-7 clock report |
| clock trunk double spacing | 0.60 um on met3 and met4 | met: 0 places below, closest 0.626 um | signoff-7 trunk spacing check |
| global route overflow | 0 | 0 | signoff-7 |
| detailed route, opens and rules | clean | clean: 0 opens, shorts or violations on 62,336 signal nets | signoff-7 |
| antennas | clean | clean: 0 nets | signoff-7 |
| data slew | 1.0 ns | met: 0 pins over at any corner, worst 0.804 ns at an SRAM address pin at ss | signoff-7 |
| static IR drop per rail | 2% | 0.24% (4.27 mV on vssd1) at 74.9 mW | signoff-7 |
| workload power (release 1.4 target) | 50 mW, of it at most 5 mW on the SRAM clock pins; the 28.0 mW that sign-off adds for the SRAMs is fixed | 74.9 mW in release 1.3 (27.6 mW SRAM Liberty part); 45.5 mW in signoff-11 (0.9 mW SRAM Liberty part), not signed off | signoff-7, signoff-11 power check |
| DRC | clean | clean: 236 rules, no marker (density not checked by the command) | signoff-7 |
| LVS | clean | clean: 441,140 instances, 62,360 nets, 173 ports | signoff-7 |
| starting utilization | 45% | 45.06% | place-3 |
| aspect ratio | 1.4 | 2600.84 x 1857.76 um core (1.40) | place-3 |
| outline | 4,950,000 um2 | 4,945,393 um2 (2631.20 x 1879.52 um) | signoff-7 |
| scan | 8 chains within 5% | 638 to 639 flops, 1 lockup latch | signoff-7 |
| synthesized cells | 114,000 (1.5 x 76,000) | 57,813 standard cells and 7 SRAMs with LANES=1 | signoff-7 |
| RTL coverage, lines and branches | 90% | 99.3% and 98.2% | signoff-7 coverage check |
| mutants caught, all and control | 85% and 70% | 86.7% and 90% | signoff-7 mutants check |

## Release 1.4 (in progress, not signed off)

Each SRAM port's clock now passes through its own clock gate, enabled by the port's registered chip select, and the wrapper read stages are clocked only in the cycle in which they capture (25 gates). In the tree each port gate stands beside its macro clock pin in place of a tap, under a group buffer that also drives the taps of the registers that launch into that port. The latest release run to reach the sign-off command is signoff-11, `make signoff RECORD=1` of commit be117dc in a clean clone with the locked limits beside it, run once through (record "Power recovery: gated SRAM port clocks").

| figure | signoff-7 (release 1.3) | signoff-11 |
|---|---|---|
| workload power | 74.9 mW | 45.5 mW |
| SRAM Liberty part (clock pins and leakage) | 27.6 mW | 0.9 mW |
| setup, func, ss / tt / ff | +0.027 / +3.740 / +4.450 ns | +0.112 / +3.781 / +4.520 ns |
| hold, func, ss / tt / ff | +0.218 / +0.086 / +0.054 ns | +0.213 / +0.093 / +0.053 ns |
| clk_dsp insertion / skew at ss | 3.794 / 0.521 ns | 3.891 / 0.645 ns (limit 0.6) |
| worst clock net slew at ss | 0.469 ns | 0.413 ns |
| clock pin slew at tt | 121.8 ps | 136.3 ps |
| trunk runs below met3 | 0 | 2 |
| static IR drop | 0.24% | 0.13% |
| die area | 4,945,393 um2 | 4,945,393 um2 |

In signoff-11 the sign-off command gave SIGNOFF PASS (29 checks passed), and every own check passed except the clock report. The power targets are met, and so are setup and hold in both modes at every corner, the clock pin slew at tt, IR, DRC and LVS. The clock report fails on two trunk runs below met3 and on skew, 0.645 ns at ss against the 0.6 ns limit. Release 1.4 is therefore not signed off, and `signoff run --release` was not run.

Earlier runs of the change are in the record. Signoff-8 failed on the die area goal, two clock slews and four trunk runs. The tree of 086aba4 fixed those, and signoff-10 then failed the sign-off clock check on 22 register clock pins at tt (257 ps), which relays of that tree drove directly over long runs, and the electrical check on one SRAM output. Commit eecf63e gives those registers taps of their own that the relays drive, and be117dc makes the ECO buffer every SRAM output over 80% of its capacitance limit at the pin. Signoff-11 shows both fixes in sign-off. Its two trunk runs come from tree cells that were no longer mirrored. Commit b9a438b mirrors them by a rule of its own, which also makes the tree stage repeat exactly from run to run (it did not before, which explains the earlier clone differences).

Run signoff-12 of b9a438b has 0 trunk runs below met3 after its trunk pass, but it stopped in the second ECO pass on a global router error inside `repair_timing` (GRT-0703), whose cause is not yet known. Its routed database fails the clock report on skew too (0.640 ns at ss). Arrivals compared sink by sink show the cause. The long branches under four second-level inverters route 0.22 to 0.34 ns later than the tree stage estimates, since placement wires do not see their detours around the macros. The next tree will balance its taps against the routed trunk. The ECO now skips buffer removal in its setup repair and keeps its congestion report's name for the whole session, since the router wrote that report again later to a freed name. Run again by hand on signoff-12's first-pass database, the second pass then ran through with 0 router violations, setup +0.120 ns and hold +0.052 ns.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact model and float64 reference (`model/`), the RTL (`rtl/`, one lane, frozen), unit benches against the model (`tests/units/`), the top-level testbench from the interface specification (`tb/`), the constraints for both modes, the grade set-up script (`grade3/grade3.tcl`, which names nothing of this block and takes its SRAMs from the caller), the flow from synthesis to GDS, the hand-off views, the derated timing reports and the integration notes. In signoff-7 every sign-off check passes: lock, design, size, structure, crossings, bench, coverage, mutants, gatesim, equivalence, rtl, placement, macros, grid, power, IR, corners, SDC, constrained, exceptions, slack, clocks, electrical, routing, antenna, DRC, LVS, parasitics and goals. So do the project's own checks: the clock report with every trunk on met3 and met4, the floorplan and scan check, the SDC derate check, the four-state X-check, the scan shift simulation through every chain, the scan procedure check, the views read as a parent would, the trunk spacing check, and the fault cases that CI runs.

The trunk nets are routed first and alone in the route stage, with met1 and met2 closed outside windows of 1.355 um around their pins. Rounds of the antenna repair in that pass give them their diodes, each diode with a window of its own, and no later router run routes a trunk net again (record "Trunk layers, ninth attempt (antenna rounds)"). The antenna stage and the ECO place new cells under blockages over the trunk wires, and they stop and name the net if a trunk net would have to be routed again (`make antenna-trunk-fault`).

Open, each with its figure and cause in `signoff/pending` or the records "Seventh sign-off run" and "Trunk layers, ninth attempt (antenna rounds)":

- the plan's insertion (3.5 ns) and skew (0.25 ns) targets, after three attempts: 3.794 ns and 0.521 ns at ss in signoff-7, within the limits
- five surviving mutants in signoff-8 and again in signoff-11 (4, 19, 28, 101 and 106), four of them equivalent at the ports and one that needs 128 bursts; release 1.3's record gives each one's reason (`runs/function.rst`, which also lists mutant 26, not among signoff-8's survivors)
- the timing models hold for the transition of the SDC view's driving cell at each pin, and the shift models bind every arc to both clock pins (see the integration notes)
- setup at ss had +0.027 ns of margin in signoff-7: the ECO's second pass sized up one load of a weak shared driver and lost 10 ps; the flow now keeps the better ECO pass, and in signoff-8 the second pass was the better (+0.048 ns)
- release 1.4: clock skew at ss 0.645 ns in signoff-11 and 0.640 ns on signoff-12's routed database (limit 0.6 ns), from long branches that route later than the tree stage estimates; signoff-11 also has 2 trunk runs below met3; signoff-12 stopped in the second ECO pass on GRT-0703; see Release 1.4 above and the pending row `clock_report`
- with the trunk nets alone on the clock tree database (`make trunk-trial`), 1 run below met3 remains (5.4 um of met1 at the output pin of `clk_dsp_gated_group_277`); signoff-12's trunk pass has none

The antenna stage repeated exactly for the flows of signoff-5 and signoff-6: two runs on one routed database gave the same database byte for byte. That test was not run on signoff-7's flow. The clone's trunk rounds, signal pass, antenna stage and first ECO pass printed the same report lines as the checkout's run of the same commit, time lines aside.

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
