=================================
Riverain-DFE integration notes
=================================

The equalizer is delivered as one routed hard block, ``riverain_dfe``, with its GDS, LEF, Liberty for each corner, netlist, SPEF for each corner and the SDC for each mode. These notes are for the engineer who places it in the modem. Port behaviour is in the interface specification.

Clocks and resets
=================

- ``clk_dsp`` is six times the 13 MHz reference (78 MHz). ``hclk`` is the 52 MHz AHB clock and is asynchronous to it. Both clock ports and both resets sit on the south edge within 100 um of the west corner, where the block's clock roots are.
- ``rst_dsp_n`` may be asserted and released at any time. It is released inside the block through a two-flop synchronizer, which ``test_mode`` bypasses.
- ``hresetn`` must be released synchronously to ``hclk``, as the AHB system normally does. The slave takes a transfer in the first cycle after release.
- Either reset may be applied alone. The interface specification says what each does.

Port timing
===========

Port budgets count from the mean clock arrival at the block's registers, so the parent's clock tree should deliver ``clk_dsp`` and ``hclk`` at the block's pins with the latency that the block's Liberty reports.

=============  ==========  =========================  ====================
interface      clock       budget outside the block   edge
=============  ==========  =========================  ====================
``smp_*``      clk_dsp     5.1 ns in and out          west
``sb_*``       clk_dsp     5.8 ns in and out          east, level with LLR
``ahb_*``      hclk        9.6 ns in and out          south
``scan_*``     shift       10 ns in and out           south
=============  ==========  =========================  ====================

Drivers are taken as ``sky130_fd_sc_hd__buf_2`` and loads as 10 fF.

Power
=====

The block has one supply pair, ``vccd1`` and ``vssd1``. The grid uses met4 and met5. Its pins are the met5 strap ends on the west and east edges, and the chip ring must feed every one of them. The static drop limit of 2% per rail is the limit for the block and the parent together, so the parent's share must be subtracted from it. Each SRAM is counted at 4 mW.

Scan
====

Full scan in 8 chains is inserted after global placement. Chains change clock domain only through a lockup latch, and no chain ends on a synchronizer's first stage.

Shift runs both clocks from one 25 MHz tester source, timed together at 40 ns. In a capture cycle only one of ``clk_dsp`` and ``hclk`` may pulse. The crossings between the two domains are not timed against each other, so a capture cycle that pulses both can capture a crossing register's new value where the pattern expects the old one. Pattern generation must capture each domain in its own cycle.

We deliver the scan procedures for pattern generation as a STIL procedure file, ``dft/riverain_dfe.spf``. Its capture procedures ``capture_clk_dsp`` and ``capture_hclk`` each pulse one clock port and hold the other at 0, and ``tests/scan/procedures.sh`` checks this, along with the ports, the shift procedure and the 40 ns tester cycle. Patterns must be generated with these capture procedures only.
