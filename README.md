# Riverain-DFE

Riverain-DFE is the receive equalizer of an eCall telematics modem: a two-branch space-time MMSE decision-feedback equalizer for GSM/EDGE 8PSK normal bursts. It takes two antennas at two samples per symbol, estimates the channel and the noise-plus-interference covariance of each burst, solves for 16 feedforward and 4 feedback taps, and delivers three max-log LLRs per data symbol to the channel decoder. It is one flat block on sky130hd (sky130_fd_sc_hd) with seven kit SRAMs, built for 78 MHz and AEC-Q100 Grade 3.

**Status: not signed off.** One `make signoff` has run from a clean checkout to GDS, hand-off views and the full sign-off run in both modes at every corner (run signoff-1). Setup is met in both modes at ss, tt and ff. LVS finds nothing but the open clock nets below, and DRC nothing but 145 minimum-area markers on the same clock wires. Hold, the routed clock tree, 50 clock nets left open by the ECO's reroute, data slew and clock-pin slew are still missed. A recheck at commit 187a878 with every check but DRC passed 21 checks and left open only routing, LVS, parasitics, slack, clocks and electrical. Each miss stands in `signoff/pending` with its figure, and the record "Routing, ECO and the first sign-off" in `runs/` gives the causes and the next steps.

**RTL freeze** is declared on the RTL of commit 84315ff, which no later commit has changed: 57,813 standard cells and seven SRAMs after synthesis, 360,419 um2 of cells. From here an RTL change needs a reason from a report, a review or a failing test.

The design is flat, so the flat timing that sign-off reports is the block's own timing.

![Routed block, run signoff-1: met2 to met5](runs/riverain_dfe_final.png)

## Targets and results

Figures come from run signoff-1 (RTL of 84315ff, flow of 8d06cbb) unless the run says otherwise. Timing is at ss 1.60 V 100 C with the grade derates unless a corner is named. SRAM timing rests on the kit's typical-only Liberty and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| burst latency, last sample to last LLR | 45,000 cycles | 15,685 (to the first LLR at the port) | bench `test=workload` |
| burst interval, samples back to back | 45,000 cycles | 15,672 | bench `test=backtoback` |
| fixed point against float64 at raw BER 1e-2 | 0.2 dB | at most 0.06 dB | model accuracy run, seed 1 |
| setup, both modes, ss tt ff | 0 violations | met at every corner (ECO stage: clk_dsp WNS +0.021 ns) | signoff-1 |
| hold, both modes | 0 violations | missed: -0.057 ns ss, -0.196 ns tt, -0.169 ns ff (func) | signoff-1 |
| clock insertion at ss with aging | 4.0 ns | 3.432 ns (3.754 ns before the ECO) | signoff-1 clock report |
| clock skew | 0.6 ns | missed: 0.781 ns ss, 0.372 ns ff (0.443 and 0.192 ns before the ECO) | signoff-1 clock report |
| clock net slew | 0.5 ns | missed: 0.542 ns at `u_gate_solver/u_cell/CLK` | signoff-1 clock report |
| clock pin slew at tt | 150 ps | missed: 212.8 ps, 673 of 5,107 pins | signoff-1 |
| clock trunk on met3 and met4 only | no segment over 5 um below met3 | missed: 597 segments | signoff-1 clock report |
| global route overflow | 0 | 0 | signoff-1 |
| detailed route, opens and rules | clean | router 0 violations; after the ECO 50 opens on clock group nets and 145 met3/met4 minimum-area markers | signoff-1 |
| antennas | clean | clean | signoff-1 |
| static IR drop per rail | 2% | 0.23% at 72.2 mW | signoff-1 |
| DRC | clean | 77 m3.6 and 68 m4.4a minimum-area markers on clock trunk wires after the ECO, nothing else (density not checked by the command) | signoff-1 |
| LVS | clean | 50 opens (the routing opens), nothing else | signoff-1 |
| starting utilization | 45% | 45.06% | place-3 |
| aspect ratio | 1.4 | 2600.84 x 1857.76 um core (1.40) | place-3 |
| scan | 8 chains within 5% | 638 to 639 flops, 1 lockup latch | place-3 |
| synthesized cells | 114,000 (1.5 x 76,000) | 57,813 standard cells and 7 SRAMs with LANES=1 | signoff-1 |
| RTL coverage, lines and branches | 90% | 99.3% and 98.2% | sign-off coverage check |
| mutants caught, all and control | 85% and 70% | 86.7% and 90% | sign-off mutants check |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact model and float64 reference (`model/`), the RTL (`rtl/`, one lane, frozen), unit benches against the model (`tests/units/`), the top-level testbench from the interface specification (`tb/`), the constraints for both modes, the grade set-up script, the flow from synthesis to GDS and hand-off views, and these sign-off checks on signoff-1: design, size, structure and crossings (with the configuration of commit 4ddeb29, run on their own on the signoff-1 netlist), bench, coverage, mutants, gatesim, equivalence, rtl (with `hresetn` described as an asynchronous reset, commit 26ca4c4, run on its own), placement, macros, grid, antennas, power, IR, corners, SDC, constrained, exceptions. The project's own checks pass except the clock report: the floorplan and scan check, the SDC derate check, the four-state X-check, the scan shift simulation through every chain and the scan procedure check.

Open, each with its figure in `signoff/pending`: hold, the clock tree after the ECO (skew, trunk layers, net and pin slew), the 50 open clock nets and their partial parasitics, data slew and SRAM output load, the shift mode's output hold on functional outputs, and DRC. The record in `runs/` gives the causes and next steps.

## Running it

The machine needs `signoff` (the project's sign-off command; only its SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy, and the sky130A kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the CI checks, which `.ci/run` calls: model tests and planted model faults, the X-check, sign-off's lock, design, bench, mutants and coverage, the flow through placement, the floorplan and scan check, the SDC derate check with its fault case, the scan procedure check and `signoff run --early` on the placed database |
| `make bench` | the ten top-level bench runs; `make bench-faults` the planted bench faults |
| `make units` | every unit bench against the model |
| `make model` | regenerates the numeric package and the test vectors from the model |
| `make synth floorplan pdn place` | the flow stages, each saving a database under `build/riverain_dfe/` |
| `make cts route eco finish views` | the back-end stages: clock tree, routing, ECO, fill and GDS, and the hand-off views (LEF, Liberty and SPEF for each corner, SDC for each mode), each written in a session of its own |
| `make signoff` | the whole flow to GDS and hand-off views, the project's own checks (clock report on the final database at ss and ff, floorplan and scan check, SDC derate check, X-check, scan shift simulation, scan procedure check) and the full sign-off run in both modes; `RECORD=1` writes the run's figures to `runs/signoff.csv` |
| `make check derate scan-procedures` | the floorplan and scan check, the SDC derate check and the scan procedure check on the placed database |

`build/` is where every result goes. It may be a link to a cache folder, and `make` rebuilds everything in it from committed files.

## Layout of the repository

- `doc/`: the plan (specification, arithmetic, budgets), the interface specification, integration notes and the design review record
- `rtl/`: SystemVerilog, one module per file; `dfe_numeric_pkg.sv` is generated by `model/gen_numeric_pkg.py`
- `model/`: the bit-exact model, float64 reference, direct solve and vector generator
- `tb/`, `tests/`: the top-level bench, unit benches, X-check, scan shift simulation, model tests, and the generated vectors in `tests/cases/`
- `constraints/`, `grade3/`, `flow/`: SDC by mode, the grade set-up script and the flow scripts
- `signoff/`: the locked limits, the sign-off configuration and the pending list
- `runs/`: the table of runs, records and the layout picture
