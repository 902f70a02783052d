=============================
Bench, coverage and mutants
=============================

Sign-off's function checks were last run with ``signoff run signoff/riverain_dfe.toml --only bench,mutants,coverage -j 4`` and an ``--out`` folder of its own, on the working tree of commit f9481d3. The tree held uncommitted changes: the twelfth burst of the special case in ``model/gen_cases.py`` with the regenerated ``tests/cases/special.*`` and ``tests/cases/cases.txt``, and flow scripts that none of these checks reads. The RTL is that of commit 84315ff. All three checks passed.

The baseline is the same command with ``--only bench,mutants`` on the tree of commit f950e7a, before the new burst. It repeated the figures of the earlier record (``--only lock,design,bench,mutants,coverage`` on the RTL of 84315ff, also run by CI on a clean clone) and left the same six survivors. It ran no coverage, so the baseline's coverage figures are those of the earlier record.

========================  ================  ======================  ======
figure                    baseline          this run                bar
========================  ================  ======================  ======
bench runs                14 of 14 items    14 of 14 items          all
latency_cycles            15,685            15,685                  45,000
burst_cycles              15,672            15,672                  45,000
window wait               10 hclk cycles    10 hclk cycles          64
simulated time, ten runs  12.3 s            13.4 s                  40 s
special run               215,174 cycles    234,488 cycles
lines covered             99.3%             99.35%, 2,292 of 2,307  90%
branches covered          98.2%             98.16%, 909 of 926      90%
mutants caught            26 of 30 (86.7%)  26 of 30 (86.7%)        85%
control mutants caught    18 of 20 (90%)    18 of 20 (90%)          70%
========================  ================  ======================  ======

The draw follows the RTL text alone, so both runs drew the same mutants (numbers 0 to 33 over all modules and 90 to 110 in control logic, with those the tool proved equivalent replaced) and gave them the same verdicts. Mutant 29 (``released`` stuck at 0 in the reset synchronizer) was reported as hung in the baseline and as caught in this run, which counts the same. The mutants check took 490 s and 489 s. The bench check took 43 s in the baseline and 81 s here, because the coverage check was building and running beside it.

The first mutant run caught 23 of 30. The bench then gained a check of the TAPS window words 0 to 44, the 148 filtered symbols and ``LAST_BURST`` after every burst, and the special case gained bursts that drive every timing offset, silent antenna branches (zero channel taps) and the solver's cancellation corners. That caught the TAPS port-0 read data bit and the float adder's normalisation.

Survivors of the last run
=========================

The bench catches none of the six. We found no stimulus at the ports that tells the first five from the design, and the sixth needs a run longer than the budget. Each stays listed with its reason.

- 4, ``u_solver.u_seq.stage[3]`` stuck at 1 in the compare for ``S_OUTPUT_LLR``, so the LLR-scale step no longer waits for a pending reciprocal. Equivalent. The only reciprocal that can be pending there is the one of 1 - ρ, started by the tag of ``S_BIAS_RHO``. It has a fixed latency (the 16-stage tag line, then the 7-cycle divider), while bias passes 1 and 2, both rotations and the feedforward output lie between the two steps and take more than 200 cycles whatever the data. The earlier guess, the 1 - ρ floor, changes the divider's operand and not its timing.
- 19, the float multiplier's zero test on its second operand stuck at 0. A zero ``b`` then gives a product with a zero mantissa and an exponent 128 below that of ``a``, in place of zero. The adder takes such a word as its larger operand only when the ring sum it meets is nonzero and smaller than ``|a|`` x 2^-128, and otherwise returns the sum unchanged, as it would for a true zero. The solver's inputs are integer words and the loading floor of 1 keeps every pivot at 1 or above, and we found no way to bring a sum that close to underflow. Taken as equivalent at the outputs, without a proof.
- 26, the test enable of the solver's clock gate inverted, so with ``scan_en`` at 0 the solver is clocked all the time. Equivalent at the ports, and a change of power only. An idle solver issues no memory request and holds ``done`` at 0, because ``S_FINISH`` waits until the tag line is empty. The registers that move while it idles (the adder ring and the operand pipeline) are reloaded before use, since the first matrix step marks every ring slot as first. No port shows the gate in RTL. ``scan_out`` is tied to 0 until the chains are inserted at placement, and ``test_mode`` only bypasses the reset synchronizer, so ``test_mode`` at 1 with ``scan_en`` at 0 behaves as the functional mode. With ``scan_en`` at 1 the same difference appears the other way round.
- 28, bit 9 of the training word stuck at 0 in the feedback section. Equivalent. Training symbol 9 is burst symbol 70, and a decision reaches only the next four slicer inputs (through P[1] to P[4]), here symbols 71 to 74. These are training symbols, whose decisions are replaced by the known ones and which give no slicer value or LLR. The filtered symbols in TAPS come from the feedforward section and do not see the loop. Only training bits 22 to 25 can change an LLR.
- 101, ``u_ctrl.feedback_done_before`` stuck at 0. The feedback unit then gets two clock edges after ``done`` instead of three. Equivalent. The last LLR write is presented in the cycle before ``done`` rises and ``busy`` falls with it, so the unit requests neither TAPS nor the LLR memory afterwards, and the first edge already returns ``done`` to 0. The next ``start`` reloads the control state and the four priming steps refill the decision history, so nothing that the third edge would change is read.
- 106, ``u_ctrl.burst_count[7]`` stuck at 0. A long counter. ``BURST_COUNT`` cannot be preset, only ``rst_dsp_n`` clears it, and the interface specification allows no shorter way to a completed burst, so the bit needs 128 bursts. At the back-to-back interval of 15,672 cycles that is 2.0 million clk_dsp cycles, about 26 s at the 76,000 to 79,000 cycles a second of the baseline's bench build (workload, backtoback and tsc_all runs). The ten runs take 13.4 s together against the 40 s budget, and every mutant run and the coverage run would repeat the extra time.

Bench weaknesses
================

Covered now:

- The 1 - ρ floor. The twelfth burst of the special case is noiseless and flat, one sample late, with its timing at offset 7. Its 1 - ρ is 0.97 x 2^-10, below the 2^-10 floor, so the solver takes the floor and the LLR scale saturates at 32767. Its LLRs, TAPS words and filtered symbols match the model. Note that the floor's own value cannot show there, because its reciprocal already saturates the scale (1024 x 2^5 = 32768). The floor changes an output only when 1 - ρ is zero or negative, and no burst we built gets there.

Still open:

- ``BURST_COUNT`` from bit 7 up, for the run time given above.
- Lines and branches that no run reaches (``coverage/uncovered.txt`` of this run, 15 lines and 17 branches): ``test_mode`` at 1, which every run holds at 0 and whose bypass the interface specification gives no port timing to tell apart, saturation at exponent 255 in the solver's adder, multiplier and reciprocal, the lane accumulator's saturation and three of its read selects, the ``exponent_max >= FF_SHIFT_BASE`` arm of the feedforward shift, two negative operands in the float max, the default arms of two state decoders and three assertion guards.
- The latency figure runs from the last sample to the first LLR at ``sb_valid``, since the bench cannot see the LLR memory. The port reads only a complete half, so this is an upper bound of the latency to the last LLR written.
