==========================
Riverain-DFE interface
==========================

This is what the equalizer shows at its ports and registers. A testbench written from it alone must be able to check the block. The arithmetic that turns samples into LLRs is in the plan's Arithmetic section and in the bit-exact model.

Ports
=====

All outputs are driven by flops, and no combinational path runs from an input to an output.

=====================  =====  ======  ==========  ================================================================
port                   dir    width   clock       function
=====================  =====  ======  ==========  ================================================================
``clk_dsp``            in     1                   processing clock, 78 MHz
``hclk``               in     1                   AHB clock, 52 MHz, asynchronous to ``clk_dsp``
``rst_dsp_n``          in     1       async       clk_dsp domain reset, asserted asynchronously, released through a two-flop synchronizer
``hresetn``            in     1       hclk        AHB reset, used directly (released synchronously by the AHB system)
``smp_data``           in     48      clk_dsp     ``{B Q, B I, A Q, A I}``, 12-bit two's complement each
``smp_first``          in     1       clk_dsp     first sample of a slot
``smp_valid``          in     1       clk_dsp     sample offered
``smp_ready``          out    1       clk_dsp     sample accepted when valid and ready are both high on a rising edge
``sb_data``            out    8       clk_dsp     LLR, two's complement, -127..127
``sb_last``            out    1       clk_dsp     last LLR of a burst
``sb_valid``           out    1       clk_dsp     LLR offered
``sb_ready``           in     1       clk_dsp     decoder takes the LLR
``ahb_hsel``           in     1       hclk        AHB-Lite slave select
``ahb_haddr``          in     12      hclk        byte address
``ahb_htrans``         in     2       hclk        IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``         in     1       hclk
``ahb_hsize``          in     3       hclk
``ahb_hready``         in     1       hclk        bus ready (previous transfer ends)
``ahb_hwdata``         in     32      hclk
``ahb_hrdata``         out    32      hclk
``ahb_hreadyout``      out    1       hclk
``ahb_hresp``          out    1       hclk        0 OKAY, 1 ERROR
``ahb_irq``            out    1       hclk        level interrupt
``scan_in``            in     8       shift       scan chain inputs
``scan_out``           out    8       shift       scan chain outputs
``scan_en``            in     1                   scan shift enable, 0 in functional mode
``test_mode``          in     1                   1 during scan test, bypasses the reset synchronizer, 0 in functional mode
=====================  =====  ======  ==========  ================================================================

Valid/ready rules on both streams follow the usual convention: a source keeps data stable while valid is high and ready low, and does not wait for ready before raising valid.

Sample port
===========

A burst starts at an accepted sample with ``smp_first`` high and consists of the next ``BURST_SAMPLES`` accepted samples, that one included. Sample k of a burst is the k-th accepted sample after and including ``smp_first``. Accepted samples after the burst is complete and before the next ``smp_first`` are discarded, so slots of 312 and 314 samples both work.

- An accepted ``smp_first`` always starts a new burst at sample 0. If a burst was incomplete, it is dropped without soft bits, ``BURST_DROPPED`` is raised in ``IRQ_STATUS`` and ``DROP_COUNT`` counts it.
- ``BURST_SAMPLES`` is taken when the burst's ``smp_first`` is accepted and holds for the whole burst, whatever is written later.
- A burst is taken only if ``CTRL.ENABLE`` was 1 when its ``smp_first`` was accepted. While disabled, samples are accepted and discarded.
- ``smp_ready`` is 0 while ``rst_dsp_n`` is asserted, after its release until the configuration has been received from the hclk side, while a complete burst waits for a free buffer pair (the previous burst is still being processed in the other pair), and while the input buffer is full.
- The port sustains one sample in two cycles. A two-sample input buffer lets it take two samples in consecutive cycles, and ``smp_ready`` is 0 while that buffer is full. After a burst's last sample it is 0 for at most 16 cycles while the pair is handed over. Otherwise it is 1.
- At one burst per timeslot a burst is processed in well under a third of the slot, so the port never waits for a pair.
- The burst is processed once its last sample is accepted. Its soft bits are complete (the last LLR written into the LLR memory) within 45,000 clk_dsp cycles of that sample, provided that an LLR half is free.

Soft-bit port
=============

Each processed burst gives exactly 348 LLRs, in data symbol order (burst symbols 3 to 60, then 87 to 144) and, within a symbol, in bit order d0, d1, d2. ``sb_last`` is high with the 348th. A positive LLR favours bit 0. Bursts come out in the order in which they were stored. Dropped bursts give nothing.

The LLR memory holds two bursts. Feedback processing of a burst starts only when a half is empty, and a half is emptied when its ``sb_last`` transfer is accepted. When both halves are full and ``sb_ready`` stays low, processing stops before the feedback phase, the pair stays busy, and the sample port eventually holds ``smp_ready`` low. No LLR is lost or repeated.

Registers
=========

Registers are 32 bits wide at word addresses, and ``ahb_haddr[1:0]`` is ignored. A read returns the registers as they stand after a write in the cycle of its address phase, so a read right behind a write sees it. Reserved bits read 0 and ignore writes. Unlisted addresses below 0x400 and all addresses from 0x800 read 0 and ignore writes, with an OKAY response. Write and read transfers of any ``ahb_hsize`` are taken as word transfers.

=======  ===================  ======  ==========  ==============================================================
offset   name                 access  reset       fields
=======  ===================  ======  ==========  ==============================================================
0x000    ``ID``               RO      0x44464501  block identifier
0x004    ``CTRL``             RW      0           bit 0 ``ENABLE``
0x008    ``TSC``              RW      0           bits 2:0 training sequence code
0x00C    ``BURST_SAMPLES``    RW      312         bits 8:0 samples stored per burst, bits 8:0 of a write clamped to 312..448
0x010    ``STATUS``           RO      0x2         bit 0 ``DSP_READY`` (DSP side out of reset and configured), bit 1 ``CONFIG_PENDING`` (from the cycle after a configuration write, and from either reset, until the DSP side has acknowledged the last transfer)
0x014    ``IRQ_STATUS``       W1C     0           bit 0 ``BURST_DONE``, bit 1 ``BURST_DROPPED``, bit 2 ``DSP_RESET``
0x018    ``IRQ_ENABLE``       RW      0           bits 2:0, same positions
0x01C    ``BURST_COUNT``      RO      0           bits 15:0 bursts whose soft bits are complete, modulo 2^16
0x020    ``DROP_COUNT``       RO      0           bits 15:0 dropped bursts, modulo 2^16
0x024    ``LAST_BURST``       RO      0           bits 6:0 training start T, bits 10:8 timing offset τ*, of the last burst whose soft bits are complete
0x400    TAPS window          RO                  word a of the tap memory at 0x400 + 4a, a = 0..255 (map in the plan, section Memory words)
=======  ===================  ======  ==========  ==============================================================

``ahb_irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``. A W1C write of 1 clears a bit; an event in the same cycle wins over the clear.

The counters and ``LAST_BURST`` live on the DSP side, return to 0 with ``rst_dsp_n``, and are copied to the hclk side with each status transfer, so events that merge before one transfer completes lose no count. A status transfer starts at each burst completion and each drop, and events that arrive during a transfer go with the next one. A reset starts none, so after ``rst_dsp_n`` the copies keep their values, and after ``hresetn`` they read 0, until the next completion or drop. Events while ``hresetn`` is low, or while a reset is being signalled, set no ``IRQ_STATUS`` bit, and their counts arrive with the next transfer. A configuration transfer completes within 20 ``hclk`` cycles of the write that starts it, and a status transfer within 20 ``hclk`` cycles of its event, in both cases including the wait for a transfer in flight.

``DSP_RESET`` is set once for each DSP reset, when the hclk side first sees it. A DSP reset that begins while ``hresetn`` is low, or before the first ``hclk`` edge after its release, does not set it, so power-up leaves it 0. A clear while ``rst_dsp_n`` is still low holds.

Configuration
-------------

``CTRL``, ``TSC`` and ``BURST_SAMPLES`` are held on the hclk side and copied as one word to the DSP side by a four-phase transfer. A transfer starts after any write to one of them, after ``hresetn`` is released, and whenever the DSP side asks for it after its own reset. Writes that land during a transfer start one more transfer when it ends, so the DSP side always ends with the last written values.

On the DSP side the received values are live at once for ``ENABLE`` and for ``BURST_SAMPLES`` of the next ``smp_first``. ``TSC`` is copied into the burst's shadow when the burst's last sample has been written, at most 7 clk_dsp cycles after it is accepted (6 when the input buffer holds no earlier sample). A write that arrives on the DSP side before then applies to that burst, and one that arrives later applies to the next. Software that wants a change to apply to a particular burst writes it before the burst's first sample.

TAPS window
-----------

The tap memory keeps a burst's words from the end of its processing until the channel estimator of the next burst starts, which is when the next burst's last sample has been written. A read in the window stalls the bus (``ahb_hreadyout`` low) while the request crosses to the DSP side, waits for a cycle in which TAPS port 0 is free, and returns. A unit's access always takes the port first. The wait is at most 32 clk_dsp cycles plus both crossings, and the read completes within 64 hclk cycles. The data are what the memory holds at that cycle, so a read during processing may see the previous or the current burst's value. Writes to the window are ignored with an ERROR response. A window read while the DSP side is in reset, or that is caught by a DSP reset, completes with an ERROR response. After a DSP reset a window read may complete with ERROR until ``STATUS.DSP_READY`` is 1, and the TAPS words are undefined until a burst's processing ends.

AHB-Lite
--------

The slave has no wait states except for window reads. An ERROR response takes two cycles, with ``ahb_hreadyout`` low in the first, as AHB-Lite requires. IDLE and BUSY transfers get a zero-wait OKAY. ``hresetn`` acts asynchronously. While it is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0. A transfer in the first cycle after ``hresetn`` is released is taken normally.

Resets
======

``rst_dsp_n`` alone:

- The DSP side stops at once. Bursts being stored or processed are lost, both LLR halves are emptied, ``sb_valid`` is 0 and ``smp_ready`` is 0.
- The hclk registers keep their values. ``IRQ_STATUS.DSP_RESET`` is set as described under Registers, and a window read in progress ends with ERROR.
- After release the DSP side asks for the configuration, and ``smp_ready`` rises once it has arrived. Ingest then discards samples until the next ``smp_first``.
- The DSP counters restart from 0, and the hclk copies follow with the next status transfer.

``hresetn`` alone:

- The registers return to their reset values and ``ahb_irq`` to 0.
- The DSP side keeps its configuration and goes on storing and processing bursts. Status transfers pending during the reset are abandoned. The counters keep counting on the DSP side and appear again with the next status transfer.
- After release the hclk side sends its (reset) configuration to the DSP side, which takes it as above, so the block ends up with the configuration that software reads.

Each crossing is a four-phase request and acknowledge. A reset on one side is signalled to the other side and held until seen there. Both halves then abandon the transfer in flight, and neither starts a new one until both request and acknowledge are low. An abandoned configuration transfer is sent again, an abandoned window read ends with ERROR, and an abandoned status transfer is replaced by the next one, which carries the current counts.

Scan
====

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks come from one 25 MHz tester source. The chains are listed in the integration notes. In capture cycles only one of the two clock ports may pulse, because paths between the two clock domains are not timed against each other.
