=====================
Design review record
=====================

The plan was reviewed before design work by readers who had no part in it and worked concrete cases through it. A second reading of the plan and the requirements added cases S1 to S6, found by reasoning alone. Every finding that held was fixed in the plan before or while the RTL was written, and no requirement was eased. The second reading's cases S1 to S6 all held for the plan as it then stood. The covering test or run is named as it stands in the repository. The status column says what has actually been run.

Serious findings
================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The solver factored the data covariance, which gives linear MMSE taps rather than DFE taps. On a three-path channel with a co-channel interferer about 1.6 dB of mean MSE was lost, and a float reference written from the same plan repeated the error.
     - serious
     - The matrix is built from the uncancelled channel columns only, and the float64 solution is compared once with a separately written direct solve of the MMSE-DFE equations.
     - model tests ``test_reference_matches_direct_solve`` and ``test_direct_solve_rejects_wrong_matrices``; bench run ``test=special`` (strong post-cursor ISI burst)
   * - R2
     - A NONSEQ write in the first cycle after ``hresetn`` was missed while a reset synchronizer released, and got OKAY.
     - serious
     - ``hresetn`` is used directly. Only ``rst_dsp_n`` has a synchronizer.
     - bench run ``test=ahb_reset``
   * - R3
     - Configuration did not survive a reset of one side, and a window read caught by a DSP reset returned 0 with OKAY.
     - serious
     - Crossing data flops have no reset, the configuration is sent again after either reset, and a caught window read ends with ERROR.
     - bench runs ``test=dsp_reset`` and ``test=ahb_reset``; crossing unit tests
   * - R4
     - With no framing, a DSP reset in mid-burst split every later burst across the ping-pong swap, and 156/157-symbol slots drifted.
     - serious
     - ``smp_first`` starts a burst and ``sb_last`` ends one. After a reset ingest discards samples until ``smp_first``.
     - bench runs ``test=dsp_reset`` and ``test=framing``
   * - R5
     - A TSC write during channel estimation mixed two sequences in one burst.
     - serious
     - A per-burst shadow is taken at the burst's last stored sample.
     - bench run ``test=tsc_change``
   * - R6
     - With no floor on the loading, an all-zero burst divided by zero and a noiseless burst gave negative pivots.
     - serious
     - Loading is the largest of a noise term, a trace term and a floor, pivots are clamped to it and the LLR scale is capped.
     - model tests; bench run ``test=special``
   * - R7
     - Clock insertion came out at 4.2 to 4.8 ns with aging, over the 4.0 ns limit, through a 4.9 mm path with seven trunk stages.
     - serious
     - A budgeted trunk of at most four levels, clock gates as leaf drivers, TAPS and LLR moved into the band and the north-east corner kept free of registers.
     - clock report on runs cts-1 to cts-3 and signoff-1: 3.754 ns at ss on the routed tree of signoff-1, within the limit, above the 3.5 ns target; 3.432 ns after its ECO
   * - R8
     - Skew with derates broke 0.6 ns between registers that split at the tree's centre.
     - serious
     - Skew is measured as the spread of derated arrivals at one corner, the built skew target is 0.25 ns, and units that exchange data hang under one first-level branch.
     - clock report on runs cts-1 to cts-3 and signoff-1: skew 0.443 ns at ss and 0.192 ns at ff on the routed tree of signoff-1, within the limit; 0.781 ns at ss after its ECO, over the limit and open
   * - R9
     - The north row with four macros needed 2,631 um, more than the core at one lane.
     - serious
     - The north row holds A0 and B0 only, the south row A1, B1 and COV, and TAPS and LLR stand in the band.
     - floorplan check in CI (``make check``), passed on run place-3
   * - S1
     - Subtracting the feedback columns' outer products from a measured covariance leaves an indefinite matrix at good SNR (two unit paths four symbols apart at 20 dB gave a negative determinant in a 2x2 block).
     - serious
     - The matrix is formed from positive terms only: the uncancelled channel columns, the covariance of the training residuals that the lanes accumulate, and the loading.
     - model test ``test_unit_four_channel_has_no_error_floor`` (20 to 35 dB, no error, every pivot at or above the loading), and the accuracy run in the plan's Reference and accuracy section
   * - S2
     - When one side of a four-phase crossing reset alone in mid-transfer, the other side could repeat a command or return a window word for the wrong address.
     - serious
     - Each reset is signalled to the other side and held until seen. Both sides abandon the transfer and start again only from request and acknowledge both low.
     - crossing unit tests of both cases (16 and 12 variants, ``tests/units/ctrl``); bench runs ``test=dsp_reset`` and ``test=ahb_reset``
   * - S3
     - In a scan capture cycle both clocks pulse from one tester source, so a configuration bit crossing from ``hclk`` to ``clk_dsp`` can be captured new where the pattern expects it old, and neither mode times it.
     - serious
     - Only one clock port pulses in each capture cycle. The integration notes give the rule, and the shipped STIL procedure file has one capture procedure for each clock port.
     - ``tests/scan/procedures.sh`` (the procedure file against the top's ports and the placed chains, with 21 bad cases); patterns that an integrator generates are not checked
   * - S4
     - A ``BURST_SAMPLES`` write below the count already stored left a burst without an end.
     - serious
     - ``BURST_SAMPLES`` is latched at the accepted ``smp_first`` and holds for the burst.
     - bench run ``test=framing``; ingest unit test
   * - S5
     - After ``hresetn`` alone the registers read reset values while the DSP side kept the old TSC, and a later transfer could silently change it.
     - serious
     - Configuration registers have reset values and are sent to the DSP side after ``hresetn`` is released.
     - bench run ``test=ahb_reset``
   * - S6
     - An ``smp_first`` before a burst was full could either restart or join two slots into one burst.
     - serious
     - An accepted ``smp_first`` always restarts at sample 0. The partial burst is dropped without soft bits and counted.
     - bench run ``test=framing``; ingest unit test

Minor findings
==============

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - id
     - finding
     - fix
   * - m1
     - Both lanes could finish an entry in one cycle and write one write port twice.
     - A result register per lane, lane 1 writing a cycle after lane 0, and an assertion in each memory wrapper.
   * - m2
     - With three lanes the feedforward would read three samples from a two-port buffer.
     - The feedforward runs on two lanes when there are three.
   * - m3
     - The TAPS window had no port slot during the feedforward.
     - Window reads take free TAPS port 0 cycles, and the interface specification gives the bound.
   * - m4
     - Latency was worded as delivered where the requirement says complete, and the read-out count was open.
     - Latency ends at the last LLR written, and a burst gives exactly 348 LLRs with ``sb_last``.
   * - m5
     - The decision-loop estimate was half the slow-corner figure.
     - The loop is budgeted at 8.7 ns before derating and 10.3 ns with derate and uncertainty.
   * - m6
     - SRAM timing rests on a typical-only Liberty and was not marked.
     - Every SRAM timing figure is marked as an estimate.

Power recovery change (release 1.4)
===================================

The change that gates the SRAM port clocks was reviewed once, against the requirements and the released design, by one reader who had no part in it. Reads, writes, back-to-back and read-after-write accesses, an idle port that is then used, a reset in mid-access, scan shift and the enable mutants were worked through the gated ports cycle by cycle and showed no fault. The findings below were fixed in the plan before the RTL changed, and no target of release 1.3 was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The first power targets (10 mW for the SRAMs, 30 mW in all) could not be met. The sign-off power check adds 4.0 mW for each SRAM whatever its activity (28.0 mW), and only the Liberty's clock-pin energy (27.5 mW) falls with gating, which leaves about 51 mW at the planned duties.
     - serious
     - Targets restated as at most 50 mW in all and at most 5 mW on the SRAM clock pins, with the 28.0 mW stated as fixed.
     - sign-off power check and the flow's per-instance power report of the release run; port duties of the bench's workload run (``tests/power``)
   * - P2
     - A gate added one stage below a balanced tap puts the macro pins 0.43 to 0.59 ns late at ss, which gives 4.2 to 4.4 ns of insertion and 0.9 to 1.1 ns of skew.
     - serious
     - Each port gate takes the place of a tap beside its macro clock pin, driven by a group buffer, and the balancing walks through it to the macro pin.
     - clock report at ss and ff on the tree stage's database before the RTL was committed; clock report of the release run (signoff-14: 3.861 ns insertion and 0.368 ns skew at ss)
   * - P3
     - With the added stage on the capture side, hold at all 347 driven SRAM inputs falls by the gate's delay, to about -0.3, -0.11 and -0.06 ns at ss, tt and ff.
     - serious
     - With P2 the capture clock is back at the tap level, and the registers that launch into a port hang on taps of the same group buffer as its gate. At the four ports whose gate and launch registers span more than 800 um, the registers more than 450 um further from the gate than the nearest one hang on taps of their own, driven by relays beside that group buffer on its input net (commit eecf63e), since the group net around the macro gave 0.567 ns of clock slew. Those registers share the tree with the gate down to the group buffer's input net, one stage less than the others. Relays that drove the registers directly (commit 086aba4) gave 257 ps of clock pin slew at tt in signoff-10.
     - ``make macro-hold`` on the tree stage's database in both modes; hold at every corner in both modes in the release run (signoff-14: +0.230, +0.110 and +0.054 ns at ss, tt and ff in func)
   * - P4
     - The tree stage handed every gate on the port net to the unit-gate step, which builds taps from register loads and found none behind an SRAM gate (``max`` called with no arguments). Left out of that step, the gates would stay on the port net and pull it onto met1 and met2.
     - serious
     - The tree stage finds the port gates by their macro load and builds their heads in the step that used to hang the SRAM clock pins. No gate stays on the port net.
     - tree stage on the changed netlist (14 port gates, 347 launch registers); clock report trunk count in the trunk trial and the release run

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - id
     - finding
     - fix and coverage
   * - p1
     - A read stage gated by the chip select would be clocked two cycles before ``dout`` is valid.
     - Each read stage is enabled by the read delayed to its capture cycle. The wrapper bench checks every read's data at its stated latency.
   * - p2
     - Neither the locked bench nor the mutants can see a port clocked while idle, since a stuck-on enable is set aside.
     - The wrapper bench (``tests/units/sram``) counts macro and read-stage clock edges against its requests on every port, and fails on an enable held at 1, on one extra edge and on one missing edge.
   * - p3
     - The tree stage's own arrival report walked clock buffers and inverters only, so the macro pins behind gates would first appear in the routed clock report.
     - The arrival report and the balancing walk through the port gates. The tree stage reports 4,989 sinks, the 14 macro pins among them.

Timing rule change (release 1.5)
================================

A flat burst one or two symbols late was lost at any SNR, because the first-largest window put its path on tap ``l = 4``, outside the decision column. The change of the rule (plan, Channel estimate and timing) was read twice against the requirements and the plan, each time by a reader with no part in it, who worked concrete channels through the plan's formulas in a float model of their own. The first reading took a draft that moved the window on any stronger last lag. The second took the rule as it now stands. No requirement or target of release 1.4 was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The draft moved the window whenever ``P(τ'+4) > P(τ')`` and dropped lag ``τ'`` whatever its power. A noiseless unit-four burst (TSC 0) with ``P(3)`` = 15,670,127 and ``P(7)`` = 15,679,363 moved to ``τ* = 4``, the noise estimate rose from 5 to 3,918,108, and 88 of 116 symbols were wrong. 25 of 100 unit-four bursts failed at 20 dB, none under the first-largest rule.
     - serious
     - The window moves only when ``P(τ'+4) > 8·P(τ')``. The factor was taken from model runs of two paths four symbols apart with the earlier one 4 to 13 dB weaker.
     - model tests ``test_noiseless_burst_decoded`` and ``test_unit_four_channel_has_no_error_floor``, and the mutation "moved on any stronger last lag"; accuracy table of the earlier path's ratio in the plan
   * - T2
     - A path beyond lag 11 leaves an image 8 lags earlier, 3 to 10 dB below it by TSC from the training symbols alone, which can win the window or hold ``l = 0``. The two-path channel with its first path at position 68 (TSC 4, 5 and 7) loses noiseless bursts at any SNR, and so does the three-path channel at 67 and 68. The plan said that such a path is not seen.
     - serious
     - None in the design. The losses are the same under the first-largest rule, and a 16-lag correlation that would remove most of them was not taken. The plan states the image, that the decoding range holds for a single path, and the measured losses (9, 3 and 9 of 1,000 noiseless bursts).
     - model runs in the record "Release 1.5: timing rule and STATUS read"
   * - T3
     - The plan said that only ``τ' = 7`` leaves a lone strong lag on ``l = 4``. An image on ``l = 0`` also keeps the window (unit four at position 66, and at 63 with 5 dB of SNR).
     - minor
     - The plan names the image as the second case.
     - as T2
   * - T4
     - The plan said that without the move the burst is lost whenever the first window is picked. That is false for a path at lags 0 to 3, which the first window puts on ``l = 0..3``.
     - minor
     - The sentence is limited to a path at lag 4 or later.
     - model test ``test_near_flat_channels_decoded_at_every_offset``
   * - T5
     - "At most 9 dB" was rounded (a factor of 8 is 9.03 dB) and does not hold at ``τ' = 7``. When the later of two paths four symbols apart is up to 9.03 dB stronger, ``g_0`` holds only the earlier one, and the plan did not say so.
     - minor
     - The plan gives 9.03 dB for ``τ' < 7`` and says what ``g_0`` holds.
     - accuracy table of the earlier path's ratio in the plan
   * - T6
     - A half-symbol path whose earlier phase starts at 68 keeps half of its energy outside ``g_0``, which "decodes" hid.
     - minor
     - The plan gives 58 to 67 for both phases in ``g_0`` and 68 with half the energy.
     - model test ``test_half_symbol_path_decoded``
   * - T7
     - The factor of 8 and the decoding range rested on runs whose figures the plan did not give, and the accuracy section did not say where its bursts start.
     - minor
     - The accuracy section gives the burst positions and a table of two paths four symbols apart, the earlier one 4 to 12 dB weaker, at 15 and 30 dB.
     - ``python3 -m model.accuracy``
