=========================
Minivet-SWA interface
=========================

1. Ports
========

Every port of the block is listed below. Budgets are the share of the cycle that the
neighbour uses, for inputs and outputs alike, counted from the mean clock arrival at the
block's registers. The neighbours of both stream links are built to the same insertion
delay, so the links need no synchronizer.

==================== ===== ======= ========== ======= ================================
 port                 dir   width   clock      edge    budget
==================== ===== ======= ========== ======= ================================
 clk_core             in    1       (clock)    south   0.941176 ns period
 rst_n                in    1       clk_core   south   376 ps
 clk_ctrl_out         out   1       (clock)    north   forwarded ``clk_ctrl``
 s_axis_tok_tvalid    in    1       clk_core   west    376 ps
 s_axis_tok_tready    out   1       clk_core   west    376 ps
 s_axis_tok_tdata     in    256     clk_core   west    376 ps
 s_axis_tok_tlast     in    1       clk_core   west    376 ps
 s_axis_tok_tuser     in    20      clk_core   west    376 ps
 m_axis_res_tvalid    out   1       clk_core   east    423 ps
 m_axis_res_tready    in    1       clk_core   east    423 ps
 m_axis_res_tdata     out   256     clk_core   east    423 ps
 m_axis_res_tlast     out   1       clk_core   east    423 ps
 m_axis_res_tuser     out   20      clk_core   east    423 ps
 s_axil_awvalid       in    1       clk_ctrl   north   1,035 ps
 s_axil_awready       out   1       clk_ctrl   north   1,035 ps
 s_axil_awaddr        in    12      clk_ctrl   north   1,035 ps
 s_axil_wvalid        in    1       clk_ctrl   north   1,035 ps
 s_axil_wready        out   1       clk_ctrl   north   1,035 ps
 s_axil_wdata         in    32      clk_ctrl   north   1,035 ps
 s_axil_wstrb         in    4       clk_ctrl   north   1,035 ps
 s_axil_bvalid        out   1       clk_ctrl   north   1,035 ps
 s_axil_bready        in    1       clk_ctrl   north   1,035 ps
 s_axil_bresp         out   2       clk_ctrl   north   1,035 ps
 s_axil_arvalid       in    1       clk_ctrl   north   1,035 ps
 s_axil_arready       out   1       clk_ctrl   north   1,035 ps
 s_axil_araddr        in    12      clk_ctrl   north   1,035 ps
 s_axil_rvalid        out   1       clk_ctrl   north   1,035 ps
 s_axil_rready        in    1       clk_ctrl   north   1,035 ps
 s_axil_rdata         out   32      clk_ctrl   north   1,035 ps
 s_axil_rresp         out   2       clk_ctrl   north   1,035 ps
 irq                  out   1       clk_ctrl   north   1,035 ps
 test_mode            in    1       (static)   south   held low in operation
 scan_en              in    1       (static)   south   held low in operation
 scan_in              in    16      clk_core   south   40% of 10 ns in scan shift
 scan_out             out   16      clk_core   south   40% of 10 ns in scan shift
==================== ===== ======= ========== ======= ================================

The register bus has no protection signals (``AxPROT``), because the block treats
every access alike.

2. Token input link
===================

The token link is an AXI4-Stream slave. A beat transfers at a rising edge of
``clk_core`` with ``tvalid`` and ``tready`` both high. ``tready`` is low while the core
domain is in reset. The framing of jobs is given in the specification, section 2.

The input ``tuser`` fields are listed below.

========= ======== ===================================================
 bits      field    meaning
========= ======== ===================================================
 1:0       kind     0 Q, 1 K, 2 V, 3 never valid
 3:2       head     attention head, 0 to 3
 11:4      y        token row in the unshifted feature map
 19:12     x        token column in the unshifted feature map
========= ======== ===================================================

3. Result output link
=====================

The result link is an AXI4-Stream master with the same signals. Once ``tvalid`` is high
it stays high, with the beat unchanged, until the beat is accepted, also across an
engine reset. A job gives 64 beats in sorted query order, with ``tlast`` on the 64th.
Channel ``c`` of the result is in bits ``8c+7:8c`` as a signed 8-bit value.

The output ``tuser`` fields are listed below.

========= ======== ===================================================
 bits      field    meaning
========= ======== ===================================================
 1:0       status   0 result, 1 closing beat after an engine reset
 3:2       head     head of the job (0 in a closing beat)
 11:4      y        query row in the unshifted feature map (0 in a closing beat)
 19:12     x        query column in the unshifted feature map (0 in a closing beat)
========= ======== ===================================================

A closing beat carries ``tlast`` and zero data. It is sent only when an engine reset
leaves a packet open, that is after at least one and fewer than 64 beats of a job.

4. Register bus
===============

The register bus is an AXI4-Lite slave on ``clk_ctrl``, with 12-bit byte addresses and
32-bit data. Every access covers a whole word, so address bits 1:0 are not read, and
the write strobes select the bytes. The slave serves one access at a time. It raises ``awready`` and
``wready`` together, once both ``awvalid`` and ``wvalid`` are high. When a write and a
read are both waiting, the write is served first. The response comes at least one
``clk_ctrl`` cycle after the address is taken.

Write strobes select the bytes written in every register. Bias table writes need all
four strobes, and any other strobe pattern there is answered with SLVERR and writes
nothing. Addresses that hold no register read as 0 and ignore writes, and writes to ID
and STATUS are ignored, all with response OKAY.

5. Registers
============

The registers are listed below. Bits outside the listed fields read as 0 and ignore
writes. The parameter registers (MODE, SCORE_SCALE and OUT_SCALE) form the pending set,
which software writes and reads back. A write of 1 to CTRL.COMMIT copies the whole
pending set into the active set at one ``clk_ctrl`` edge. The active set resets to the
reset values of the pending set. Jobs take their parameters from the active set
(specification, section 2.6).

========= ============= ====== ============= ==========================================
 offset    name          type   reset         fields
========= ============= ====== ============= ==========================================
 0x000     ID            RO     0x5357_01nn   31:16 0x5357, 15:8 version 1, 7:0 NCOLS
 0x004     CTRL          RW     0x0000_0000   0 ENGINE_RESET, 1 COMMIT
 0x008     STATUS        RO     0x0000_0000   0 BUSY, 1 DROPPING
 0x00C     IRQ_ENABLE    RW     0x0000_0000   2:0 enables of the IRQ_STATUS bits
 0x010     IRQ_STATUS    W1C    0x0000_0000   0 FRAME_ERROR, 1 JOB_DONE, 2 ABORTED
 0x020     MODE          RW     0x0000_0000   0 SHIFTED, 12:8 MAP_H - 1, 20:16 MAP_W - 1
 0x024     SCORE_SCALE   RW     0x0000_0001   15:0 multiplier M, 20:16 shift S
 0x028     OUT_SCALE     RW     0x0000_0001   15:0 multiplier N, 20:16 shift Z
 0x400     BIAS[0]       RW     (none)        bias table word 0, bytes 0 to 3
 ...
 0x7FC     BIAS[255]     RW     (none)        bias table word 255
========= ============= ====== ============= ==========================================

The fields behave as follows.

* CTRL.ENGINE_RESET: a write of 1 starts an engine reset (specification, section 5.3).
  The bit reads as 1 until the reset has ended. It falls at the sixth ``clk_core`` edge
  after the write's handshake, the edge after which ``s_axis_tok_tready`` is high again.
  Writing 1 while it reads 1 has no further effect, and writing 0 does nothing.
* CTRL.COMMIT: a write of 1 copies the pending set into the active set at the
  ``clk_ctrl`` edge of the write's handshake, before its response. The bit reads as 0.
* STATUS.BUSY: a job is loading, queued or being computed, one of its results has not
  yet been accepted by the output link, the input buffer holds a beat (also one that is
  dropped), an engine reset is under way (from the second ``clk_core`` edge after the
  write's handshake until the reset has ended), or a closing beat waits.
* STATUS.DROPPING: the window unit is dropping beats after a framing error.
* IRQ_STATUS: each bit is set by its event and cleared by writing 1. An event in the same
  cycle as the clearing write leaves the bit set. FRAME_ERROR is a framing error
  (specification, section 2.5), JOB_DONE is the acceptance of a job's last result beat,
  and ABORTED is the acceptance of a closing beat. An event sets its bit, and ``irq``, at
  most 3 ``clk_core`` edges after the edge at which its beat is accepted, and FRAME_ERROR
  at most 5, or, when the failing beat waits in the input buffer for its macro, at most 3
  after the window unit takes it.
* ``irq`` is high while any bit of IRQ_STATUS and IRQ_ENABLE is set in both. A write to
  IRQ_STATUS or IRQ_ENABLE acts on ``irq`` at its handshake.
* BIAS: the bias table (specification, section 3.6). It is reachable only while
  STATUS.BUSY is 0. An access while BUSY is 1 is answered with SLVERR, writes nothing and
  reads 0.

6. Requests that meet
=====================

The outcome where two requests can meet on one register, memory or link is given below.

=========================================== =============================================
 case                                        outcome
=========================================== =============================================
 bias access while busy                      SLVERR, nothing written, read data 0
 job starts during an accepted bias access   the access completes, the job sees the table
                                             as the access left it
 parameter write during a job                lands in the pending set only
 COMMIT near the acceptance of beat 0        the order is free: the job takes either the
                                             whole old or the whole new active set
 engine reset during a bus access            the access completes normally
 engine reset with a result beat waiting     the beat is kept until accepted, then a
                                             closing beat ends the open packet
 engine reset during input                   the loading job and every beat not yet taken
                                             by the window unit are lost, ``tready`` is
                                             low during the reset, and the next beat
                                             starts a new job
 framing error                               specification, section 2.5
 write and read waiting together             the write is served first
 event and W1C of the same bit               the bit stays set
 ``rst_n`` during a bus access               the access is lost, and the bus is in reset
=========================================== =============================================
