=====================================
Routing, ECO and the first sign-off
=====================================

Run signoff-1 is ``make signoff RECORD=1`` in a fresh clone with an empty build folder. It started at commit 30bdc36 and built synthesis, floorplan, grid, placement, clock tree and routing from it. The flow scripts of those stages and the RTL (84315ff) have not changed since. The clone then took commits 6d25fe1 (extraction, ECO, finishing, views) and 8d06cbb (own checks and the sign-off run), and ``make`` went on from the routed database. Timing is at ss 1.60 V 100 C and ff 1.95 V -40 C with the grade derates, on parasitics extracted with the kit's max and min rules.

.. image:: riverain_dfe_final.png
   :width: 100%

The picture shows met2 to met5 of the final layout. The north-east corner holds no logic, as the plan keeps it, and the logic sits in the band between the SRAM rows.

Global and detailed route
=========================

Global route had no overflow, with met1 at 29.1%, met2 at 26.4%, met3 at 19.2% and met4 at 12.5%. Repair at global route left setup at -0.205 ns (TNS -0.404 ns, one endpoint in ``u_feedback``) and hold at +0.038 ns, the same as route-2. Detailed route took 56 minutes on eight threads and ended with no violation after 12 iterations (33,246 after the first), with 3.03 m of wire and 457,374 vias. The antenna check then found 145 nets. Diodes and a second detailed route of 13 minutes left 10 nets.

Parasitics lost on clock nets
=============================

The first routed clock report read 2.82 ns of insertion and 0.92 ns of skew, with a second-level clkinv_16 driving 15 fF. The clock tree names each net after its driver, and SPEF writes a net's inner nodes as ``NET:N`` and an instance's pins as ``INST:PIN``. OpenSTA took the nodes of all 572 such nets for pins of the driver, and dropped their wires. ``extract_parasitics`` passes its result to the timer through the same reader, so timing in the extracting session had the same hole.

From 6d25fe1 on, every stage after routing renames a net that shares an instance's name to ``NAME_net`` before extraction, and the clock report reads its parasitics back from SPEF. The same net then carries 0.281 pF of wire. The figures below all come from this reading. The extraction at route stage gave setup -0.113 ns, TNS -0.237 ns and hold +0.068 ns.

ECO
===

The ECO read the routed database with the route stage's SPEF. ``repair_design`` found 317 slew, 7 capacitance and 1 fanout violations, resized 253 cells and added 42 buffers. ``repair_timing`` closed the two setup endpoints with one resize. No hold endpoint was under the 0.03 ns margin. The stage rerouted 870 nets and ran three rounds of antenna repair with detailed routing (16, then 3, then 0 nets), for 63 minutes in all.

=============================  ==================  ==================  ========
figure                         route stage         after the ECO       limit
=============================  ==================  ==================  ========
setup WNS, func                -0.113 ns           +0.021 ns           0
setup TNS, func                -0.237 ns           0
hold WNS, func                 +0.068 ns           -0.171 ns           0
antenna nets                   10                  0                   0
clk_dsp insertion, ss          3.754 ns            3.432 ns            4.0 ns
clk_dsp skew, ss               0.443 ns            0.781 ns            0.6 ns
clk_dsp skew, ff               0.192 ns            0.372 ns            0.6 ns
worst clock net slew, ss       0.609 ns            0.542 ns            0.5 ns
trunk segments below met3      133                 597                 0
=============================  ==================  ==================  ========

The ECO met setup and antennas but broke the clock tree. Detailed routing moved trunk wires that it had not been asked to touch, as the router does around a patch, and skew at ss rose over the limit. The hold miss of -0.171 ns is a scan path at ff, from ``u_llr/port0_data[5]`` to ``u_solver/taps_port1_request[3]/SCD``, with its capture clock 0.48 ns later than its launch clock behind the solver's clock gate. The timing data slews still over the 1.0 ns limit are mostly antenna diodes on long nets (1.18 ns) and ``u_buf_a1/u_macro/addr1[7]`` (1.44 ns).

Trunk layers
============

The plan puts the trunk on met3 and met4, and routing is told so with ``set_routing_layers -clock met3-met4``. The route guides of ``clk_dsp_second_7`` hold 18 met1 and 12 met2 boxes. We read in the global router's source that it gives the clock range only to clock nets with no register clock pin. Every second-level net that drives a clock gate, and every group net with an SRAM or register on it, counts as a leaf and takes the signal range. At route stage 133 trunk segments ran more than 5 um below met3 (the longest 210 um on met2), and 597 after the ECO.

Sign-off run
============

``signoff run`` read the final database, GDS and netlist of signoff-1 with ``-j 8`` and took 55 minutes, 51 of them in DRC. It ended SIGNOFF FAIL, since most of its pending rows predated the layout and had to go. It wrote the run's figures to ``runs/signoff.csv`` (hold_slack_ns there is the shift removal miss that the next commit's SDC takes away). The routing check on the routed database before the ECO, run on its own, found no open and no rule marker, so the opens below come from the ECO's reroute.

Worst paths by mode and corner (group clk_dsp, or scan_clk in shift):

=======  =========  ==========  ====================================================================
mode     corner     slack (ns)  path
=======  =========  ==========  ====================================================================
func     ss setup   +0.020      ``u_feedback/table_row[4][0]`` to ``u_feedback/s_coordinate[3][9]``
func     ss hold    -0.057      ``u_feedback/sum_row[27]`` to ``u_solver/taps_port0_request[16]/SCD``
func     tt hold    -0.196      ``u_llr/port0_data[5]`` to ``u_solver/taps_port1_request[3]/SCD``
func     ff setup   +4.482      ``u_buf_a1/u_macro`` to ``u_buf_a1/capture1[1]``
func     ff hold    -0.169      ``u_llr/port0_data[5]`` to ``u_solver/taps_port1_request[3]/SCD``
shift    ss setup   +14.926     ``scan_lockup_7_0`` to ``u_regs/ahb_irq``
shift    ss hold    -0.565      ``rst_dsp_n`` to the reset synchronizer (removal)
shift    ff hold    -0.225      ``rst_dsp_n`` to the reset synchronizer (removal)
=======  =========  ==========  ====================================================================

hclk has +2.589 ns of setup at ss and +0.125 ns of hold at ff. In shift the reset ports carried the tester's window like every other input, although the test procedures hold both resets high while shifting. The shift SDC now holds them by case analysis, and ``signoff run --only slack,sdc,constrained,exceptions,electrical`` on the same database showed no removal miss, with the other three checks passing. Functional outputs such as ``ahb_irq`` switch from the hclk tree, earlier than the mean arrival of the one tester clock, and miss output hold by up to 0.074 ns at ff.

============================  =======================================================================================
check                         result on signoff-1
============================  =======================================================================================
design, size                  pass
structure                     27 unread AHB inputs not yet listed; passes with the configuration of commit 4ddeb29 (run on its own on this netlist)
crossings                     158 crossings not yet listed; passes with the configuration of commit 4ddeb29 (run on its own on this netlist)
bench                         pass, 14 items
coverage                      pass
mutants                       pass
gatesim                       pass on the synthesized and the final netlist
equiv                         pass
rtl                           ``hresetn`` described as synchronous; passes described as asynchronous, as commit 26ca4c4 does (run on its own)
placement                     pass
macros, grid                  pass
routing                       50 opens on clock group nets, 145 minimum-area markers on met3 and met4 clock wires
antenna                       pass
parasitics                    the 50 open nets are partly extracted
power, ir                     pass: 72.2 mW, 0.23% static drop on each rail
corners                       pass
slack                         setup met everywhere; hold and the shift-mode misses above
clocks                        clock pin slew 212.8 ps at tt against 150 ps, at 673 of 5,107 pins
electrical                    392 pins over the data slew at ss, up to 5 SRAM outputs over their load
sdc, constrained, exceptions  pass
lvs                           the 50 opens, nothing else
drc                           77 m3.6 and 68 m4.4a minimum-area markers, at the routing check's markers; nothing else (density not checked)
============================  =======================================================================================

A recheck at commit 187a878, ``signoff run --only`` with every check but drc and record on the same database, passed 21 checks and left open only routing, lvs, parasitics, slack, clocks and electrical, each under its pending row.

The project's own checks in the same ``make signoff``: the clock report failed (skew, clock net slew and trunk layers above); the floorplan and scan check, the SDC derate check, the X-check, the scan shift simulation through all eight chains and the scan procedure check passed.

Pending list
============

The sign-off pending list as committed with this record:

.. code-block:: text

   riverain_dfe:parasitics    signoff-1: the ECO's reroute left 50 clock group nets open at a tap input (see routing), so their extraction is partial at every corner
   riverain_dfe:routing       signoff-1: after the ECO, 50 clock group nets are open at a tap input on li1 and 145 minimum-area markers sit on met3 and met4 clock trunk wires; the routed database before the ECO passes this check
   riverain_dfe:lvs           signoff-1: the 50 open clock group nets of the routing check, and nothing else
   riverain_dfe:electrical    signoff-1: 392 pins over the 1.0 ns data slew at ss (worst u_buf_a1/u_macro/addr1[7] 1.44 ns, antenna diodes on long nets 1.18 ns) and SRAM outputs over their 27.56 fF load (u_taps/u_macro/dout0[19] 37.4 fF at ss)
   riverain_dfe:slack         signoff-1: setup met in both modes at every corner (clk_dsp +0.020 ns at ss); hold missed at every corner, worst -0.196 ns at tt on the scan path u_llr/port0_data[5] to u_solver/taps_port1_request[3], after the ECO moved clock trunk wires; in shift, output hold of ahb_irq and the other functional outputs (-0.074 ns at ff). The shift removal miss at the reset synchronizer (-0.565 ns) is gone with the resets held by case analysis, checked with --only on the same database
   riverain_dfe:clocks        signoff-1: clock pin slew at tt 212.8 ps against 150 ps at 673 of 5,107 pins (worst u_solver/u_seq/column[3]); taps of up to 40 registers are too large
   riverain_dfe:drc           signoff-1: 77 m3.6 and 68 m4.4a minimum-area markers, at the clock trunk wires that the routing check marks after the ECO; no other rule fails (the command does not check density)
   clock_skew                 signoff-1 after the ECO: 0.781 ns at ss, over the 0.6 ns limit (0.443 ns before the ECO), 0.372 ns at ff
   clock_insertion_target     signoff-1 after the ECO: 3.432 ns at ss with aging, within the 4.0 ns limit and the 3.5 ns target; 3.754 ns before the ECO, above the target
   clock_skew_target          signoff-1: 0.443 ns at ss before the ECO and 0.781 ns after it, above the plan's 0.25 ns target
   clock_trunk_layers         signoff-1: 597 trunk segments run more than 5 um below met3 after the ECO (133 before it, the longest 210 um on met2); the global router gives the clock layers only to clock nets with no register or gate clock pin
   clock_net_slew             signoff-1 after the ECO: 0.542 ns at u_gate_solver/u_cell/CLK and 0.539 ns at clk_dsp_delay_472/A, over the 0.5 ns clock slew limit (0.609 ns at clk_dsp_delay_459/A before the ECO)

Next steps
==========

- Give each clock gate and each SRAM or register on a trunk net its own small clock buffer, so that every trunk net has no leaf pin and gets the clock layer range. Then compare the guides at global route.
- Hold the trunk wires fixed in the ECO (as special nets in a scratch session, with the patch spliced back) and run the clock report inside the ECO stage, failing the stage on a regression.
- Repair hold after the ECO's detailed route, and take the slew misses on diode-loaded nets with a buffer ahead of the diodes.
- Route the open clock group nets again and check the ECO's result with the router's checker before it is written.
- Taps of at most about 24 registers, for the 150 ps clock pin slew at tt.
- Look again at the output hold of the functional outputs in shift.
- Drive ``clk_dsp_second_8``, whose net carries 0.47 pF and 29 loads, with a second inverter or split it, for the 0.609 ns clock slew.
