=========================================
Minivet-SWA shifted-window attention engine
=========================================

-----------------------------
Specification and theory of operation
-----------------------------

1. Design
=========

Minivet-SWA computes the self-attention of one 8 by 8 token window and one head at a
time, for the shifted-window transformer of a camera denoiser. Q, K and V tokens of 32
signed 8-bit channels arrive on a 256-bit AXI4-Stream link. An array of 8 rows by
``NCOLS`` columns of multiply-accumulate cells forms the query-key scores. A softmax unit
scales the scores, adds a relative-position bias, keeps a running maximum and sum per
query and forms 8-bit probabilities. The same array then multiplies the probabilities by
V, and an output unit requantizes the sums to signed 8-bit results on a second 256-bit
link. Registers for scales, shifts and mode sit on a 32-bit AXI4-Lite bus.

The block is one flat hard macro in the ASAP7 kit. It runs at 1.0625 GHz on ``clk_core``,
with a control clock ``clk_ctrl`` of half that rate made inside. It holds nine SRAM
macros: six token buffers, two score memories and one bias table.

The shifted-window scheme and its region masks follow *Swin-SR: A Unified
Swin-Transformer Processor for Multi-Modal Signal Restoration*, section III.A
(pre-mask on-the-fly shifted window). Tokens of one shifted window arrive as one job.
The window unit sorts them by region, so that a query only ever meets keys of its own
region and masked pairs never reach the array.

The ports, link encodings and registers are given in the *Minivet-SWA interface*
document. This document gives the behaviour behind them.

2. Jobs
=======

2.1 Job format
--------------

A job is one shifted window and one head. It consists of 192 beats on the token link:
64 Q beats, then 64 K beats, then 64 V beats, with ``tlast`` on the last V beat and on no
other beat. Each beat carries one token of 32 channels, channel ``c`` in bits
``8c+7:8c`` as a signed 8-bit value. Its ``tuser`` carries the kind (Q, K or V), the
head, and the token's coordinates (row ``y``, column ``x``) in the unshifted feature
map.

Within each kind the tokens arrive in raster order of their window slot, so beat ``n``
of a kind holds slot ``n`` (slot row ``n div 8``, slot column ``n mod 8``).

2.2 Shifted windows
-------------------

The feature map is ``H = 8 * MAP_H`` rows by ``W = 8 * MAP_W`` columns, with ``MAP_H``
and ``MAP_W`` from 1 to 32 windows. In shifted mode the map is rolled by ``-4`` tokens in
each dimension that has at least two windows, and windows are cut from the rolled map.
The shift of a dimension is therefore

* ``s_y = 4`` when shifted mode is on and ``MAP_H >= 2``, else ``0``;
* ``s_x = 4`` when shifted mode is on and ``MAP_W >= 2``, else ``0``.

The window unit finds the window and slot of a token from its map coordinates.

* ``v = (y - s_y) mod H``, window row ``v div 8``, slot row ``v mod 8``;
* ``u = (x - s_x) mod W``, window column ``u div 8``, slot column ``u mod 8``.

A coordinate outside the map (``y >= H`` or ``x >= W``) is a framing error.

2.3 Regions
-----------

In shifted mode the windows of the last window row and of the last window column hold
tokens from two sides of the map edge. They are split into regions, and attention is
computed only inside a region.

* ``split_y`` is true when ``s_y = 4`` and the window row is ``MAP_H - 1``. The window
  then holds two regions of rows, slot rows 0 to 3 and 4 to 7.
* ``split_x`` is true when ``s_x = 4`` and the window column is ``MAP_W - 1``. The window
  then holds two regions of columns, slot columns 0 to 3 and 4 to 7.

A window therefore holds one region of 64 tokens, two of 32 or four of 16. Region sizes
are always multiples of 8.

2.4 Region sort
---------------

Every token is written to its bank at a region-sorted address. Regions are in order of
their index, and tokens inside a region are in raster order. For slot row ``sy`` and slot
column ``sx``:

* region height ``h = 4`` if ``split_y``, else ``8``; region width ``w = 4`` if
  ``split_x``, else ``8``; region size ``R = h * w``;
* ``ry = sy div h``, ``rx = sx div w``, ``region = ry * (8 / w) + rx``;
* ``address = region * R + (sy mod h) * w + (sx mod w)``.

The inverse gives the slot of a sorted address ``a``: ``region = a div R``,
``local = a mod R``, ``sy = (region div (8 / w)) * h + local div w``,
``sx = (region mod (8 / w)) * w + local mod w``.

In an unsplit window the sorted address equals the raster slot.

2.5 Framing check
-----------------

The window unit checks every accepted beat, except beats that an engine reset discards
(section 5.3). Beat ``n`` of a job (``n`` from 0 to 191) must have

* kind Q for ``n`` 0 to 63, K for 64 to 127 and V for 128 to 191 (kind code 3 is never
  valid);
* coordinates inside the map;
* the head, window row and window column of beat 0;
* slot ``n mod 64``;
* ``tlast`` equal to 1 exactly when ``n = 191``.

Beat 0 must have kind Q and slot 0. When a beat fails any of these, the job is discarded
and the FRAME_ERROR event (interface document, section 5) is raised. The event is raised
when the window unit takes the failing beat, which waits in the input buffer while the
macro that it needs is owned by a job. The link is then resynchronized as follows.

* When the failing beat carries ``tlast``, the discarded job ends with it, and the next
  beat starts a new job.
* Otherwise every following beat is accepted and dropped up to and including the next
  beat that carries ``tlast``. The beat after it starts a new job.

A discarded job leaves nothing behind. Its partly written macros are written again by the
next job, which uses the same bank.

2.6 Job parameters
------------------

The active parameter set (mode, map size, score scale, output scale, section 5 of the
interface document) is copied for a job at the ``clk_core`` edge at which the port
accepts its beat 0, also when that beat then waits in the input buffer until its bank is
free. The copy moves into the job's descriptor when the window unit takes the beat, and
every later step of the job uses it. A commit at the same edge as the acceptance is not
seen by the job, and a job never mixes the two sets. Register writes and commits made
later take effect from the next job.

3. Theory of operation
======================

3.1 Banks and ownership
-----------------------

Jobs alternate between two banks. Each bank holds one Q, one K and one V macro of 64
tokens. A job is loaded into the bank after the one that took the previous complete job,
so job ``w`` of a stream sits in bank ``w mod 2``.

Each token macro is owned either by the loader or by a job.

* The loader may write a macro only while it is free. A beat that needs a macro that a
  job still owns waits in the input buffer, which holds two beats, and ``tready`` is low
  while the buffer is full.
* When beat 191 passes the framing check, the job is complete. Its three macros become
  owned by the job, and the job is queued for the engine.
* The Q and K macros are released after the job's last QK phase. The V macro is
  released after its last PV phase.

A write never reaches a macro that a job owns, and a read never reaches a macro that
the loader is writing.

3.2 Array
---------

The array has 8 rows and ``NCOLS`` columns of processing elements (PEs). Each PE has a
9-bit signed row operand register, an 8-bit signed column operand register, a 9 by 8
signed multiplier, a 17-bit product register, a 24-bit accumulator and a 24-bit hand-off
register. The accumulator takes the product alone in the first cycle of a tile and adds
it otherwise. At the end of a tile the hand-off register takes the accumulator plus the
tile's last product, and the accumulator starts the next tile with its first product,
so tiles follow each other without a bubble.

The array is output-stationary. Row operands are broadcast along a row and column
operands down a column.

* In a QK tile, PE ``(r, c)`` computes the score of query ``r`` of the row tile and key
  ``c`` of the key tile, one channel per cycle, in 32 cycles.
* In a PV tile, PE ``(r, c)`` computes channel ``c`` of the key tile's channel group for
  query ``r``, one key per cycle, in ``R`` cycles.

The hand-off registers of a row form a shift register towards the row's end, where the
softmax lane of that row (after QK tiles) or the output unit (after PV tiles) takes one
value per step, column 0 first.

3.3 Tile schedule
-----------------

The 64 queries of a job, in sorted order, form row tiles ``g`` = 0 to 7 of 8 queries.
Row tile ``g`` lies in one region, of size ``R``, starting at sorted address ``k0``. Its
two phases are listed below.

============  ======================================================  ==========================
 phase         work                                                    cycles
============  ======================================================  ==========================
 QK(g)         ``ceil(R / NCOLS)`` key tiles of ``NCOLS`` keys          ``32 * ceil(R / NCOLS)``
 PV(g)         ``ceil(32 / NCOLS)`` channel tiles of ``NCOLS`` channels ``R * ceil(32 / NCOLS)``
============  ======================================================  ==========================

The last key tile of a region and the last channel tile may be partial. Their unused
columns compute values that are never taken.

The engine runs the phases of a job in the order QK(0), QK(1), PV(0), QK(2), PV(1), ...,
QK(7), PV(6), PV(7). Running QK(g+1) ahead of PV(g) gives the reciprocals of row tile
``g`` time to form. When the next job is queued complete before PV(7) of the current
job starts, the next job's QK(0) runs between PV(6) and PV(7) of the current one, and its
QK(1) follows PV(7). Otherwise PV(7) follows PV(6) directly, so that a lone job, or the
last job of a stream, finishes without waiting for more input.

A phase starts only when all of the following hold.

1. PV(g) waits until the reciprocals of row tile ``g`` are ready.
2. PV(g) waits until ``4 * u <= R``, where ``u`` is the number of values of the last QK
   hand-off that the softmax lanes have not yet taken. The first PV hand-off then finds
   the hand-off registers free.
3. A QK phase waits until the Q row registers hold its row tile. This binds when a QK
   phase directly follows another one, or when the next job becomes complete just
   before the cross-job decision.
4. PV(g) waits until the output unit's token buffer is empty, and, when it directly
   follows another PV phase, until the probability pipeline of that phase is empty.

No phase stalls once it has started. The array, the softmax lanes and the output unit
keep pace by construction.

3.4 Operand supply
------------------

The stage unit feeds the array. Every macro read is captured in the cycle after it.

* Q row registers hold the 8 query tokens of the current row tile. They are loaded from
  the Q macro, one token per cycle, during the PV phase before the QK phase, or during
  the wait of interlock 3. In a QK tile they rotate by one byte per cycle, so row ``r``
  presents channel ``c`` of query ``r`` in cycle ``c``.
* K column registers are double-buffered. While a key tile runs, the ``NCOLS`` keys of
  the next key tile are read into the spare set, which is swapped in at the tile
  boundary. The first key tile of a phase is read during the phase before.
* In a PV tile the score memory and the V macro are read once per cycle, key by key.
  The V read is issued later than the score read by the depth of the probability
  pipeline, so that V bytes and probabilities of the same key meet at the array. The
  ``NCOLS`` bytes of the channel tile are selected from the token.

3.5 Softmax lanes
-----------------

There is one softmax lane per array row. After each QK tile, lane ``r`` takes the
``NCOLS`` scores of query ``r`` in key order, one every 4 cycles. For each score it

1. scales the accumulator value and adds the bias (section 4.2);
2. updates the running maximum and sum of the query (section 4.3);
3. writes the 16-bit score to the score memory.

All 8 lanes work in step, so the 8 scores of one key are written as one 128-bit word.
Row tile ``g`` uses score macro ``g mod 2`` at address ``(g div 2) * 64 + k``, where
``k`` is the key's sorted address, and lane ``r`` uses bits ``16r+15:16r``.

After the last key of a row tile, each lane hands its maximum and sum to the shared
reciprocal unit, which forms the 8 reciprocals one after another (section 4.4) and
holds them with the maxima for the PV phase.

3.6 Bias fetch
--------------

The relative-position bias of query slot ``(qy, qx)`` and key slot ``(ky, kx)`` is
byte ``dx mod 4`` of word ``head * 64 + dy * 4 + dx div 4`` of the bias table, with
``dy = qy - ky + 7`` and ``dx = qx - kx + 7`` (both 0 to 14). Byte ``b`` of a word is
bits ``8b+7:8b``. Byte 3 of the words with ``dx div 4 = 3``, and words 60 to 63 of
each head, are never read.

The 8 queries of a row tile occupy one slot row of 8 columns, or two slot rows of 4
columns. For each key the lanes need at most 4 bias words, so the bias unit reads 4
words per key in the key's 4-cycle step, one read per cycle. The bias table therefore
serves ``4 * NCOLS`` of the 32 read slots of a key tile, and a score never waits for its
bias.

3.7 Probability lanes
---------------------

In a PV phase, exp lane ``r`` reads the score of query ``r`` and key ``k`` from the score
word, forms the probability of section 4.5 with the maximum and reciprocal of its query,
and drives it onto array row ``r``. The pipeline from the score read to the PE row
operand register is at most 9 cycles long.

3.8 Output
----------

After each PV tile the output unit takes the ``NCOLS`` sums of each row, one per cycle,
requantizes them (section 4.6) and appends the bytes of channels below 32 to the row's
token. When the last channel tile of a row tile is done, the 8 tokens leave as 8 beats
in query order, through a two-entry skid buffer. Results of a job therefore leave in
sorted order, 64 beats with ``tlast`` on the last. Each beat's ``tuser`` carries the
head and the map coordinates of its query token, ``y = (8 * window_row + sy + s_y) mod
H`` and ``x = (8 * window_column + sx + s_x) mod W``, with ``(sy, sx)`` the query's slot.

3.9 Throughput
--------------

An unmasked window, the slowest case, needs ``8 * (32 * ceil(64 / NCOLS) + 64 *
ceil(32 / NCOLS))`` array cycles. The table below gives them for each column count, with
the requirement, which scales 6,400 cycles at 6 columns by ``6 / NCOLS``.

=======  =============  =============  ==============
 NCOLS    array cycles   requirement    interval
=======  =============  =============  ==============
 4        8,192          9,600          8,256
 5        6,912          7,680          6,976
 6        5,888          6,400          5,952
 7        5,120          5,485          5,184
 8        4,096          4,800          4,160
=======  =============  =============  ==============

The interval between result ``tlast`` beats of unmasked jobs streamed back to back is the
array cycles plus ``8 * EXP_DEPTH`` cycles, because each change from a PV phase to a QK
phase waits for the probability pipeline to drain and no other phase change costs a
cycle. With ``EXP_DEPTH`` = 8 this gives the last column, which the testbench's workload
run measures at the built column count. Only a job that starts alone has a Q reload
wait. Jobs with smaller regions need fewer array cycles, and at high column counts can
wait for their reciprocals (interlock 1 of section 3.3).

4. Numerics
===========

All arithmetic is in two's complement integers. ``>>`` is an arithmetic shift right
(rounding towards minus infinity) and ``clamp(v, lo, hi)`` limits ``v`` to the range. The
reference model in the repository implements every formula below bit for bit.

4.1 Scores
----------

``acc = sum over c = 0..31 of Q[q][c] * K[k][c]``, exact in the 24-bit accumulator
(at most 21 bits are used).

4.2 Scale and bias
------------------

With the job's score multiplier ``M`` (16 bits, unsigned), score shift ``S`` (0 to 31) and
the bias byte ``b`` (signed 8 bits):

* ``t = (acc * M + half) >> S``, with ``half = 2^(S-1)`` for ``S > 0`` and 0 for
  ``S = 0`` (round half up);
* ``x = clamp(t + 16 * b, -32768, 32767)``.

The score ``x`` is a signed 16-bit value in units of 1/256 of a binary logarithm, so
``2^(x/256)`` is proportional to the attention weight. The bias is in units of 1/16.

4.3 Running maximum and sum
---------------------------

The base-2 exponential of a non-positive difference ``-d`` (``d`` from 0 to 65535) is
``E(d)``, in units of 2^-15:

* ``n = d >> 8``, ``f = d mod 256``, ``i = f >> 3``, ``j = f mod 8``;
* table ``T[i] = round(32768 * 2^(-i/32))`` for ``i`` = 0 to 31 (round half up), and
  ``T[32] = 16384``;
* ``e = T[i] - (((T[i] - T[i+1]) * j) >> 3)``;
* ``E(d) = e >> n`` for ``n < 16``, else 0.

The 32 table values are listed below, row by row, ``i`` = 0 to 31.

.. code-block:: text

   32768 32066 31379 30706 30048 29405 28774 28158
   27554 26964 26386 25821 25268 24726 24196 23678
   23170 22674 22188 21713 21247 20792 20347 19911
   19484 19066 18658 18258 17867 17484 17109 16743

For each query the lane keeps a maximum ``m`` (16 bits, signed) and a sum ``s`` (22 bits,
unsigned, units of 2^-15). Scores of the query's region are taken in increasing key
order.

* First key: ``m = x``, ``s = 32768``.
* ``x <= m``: ``s = s + E(m - x)``.
* ``x > m``: ``s = ((s * E(x - m)) >> 15) + 32768``, then ``m = x``.

The sum stays below ``2^22`` because each term is at most 32768 and there are at most
64 of them.

4.4 Reciprocal
--------------

``rcp = min(65535, floor(2^31 / s))``, a 16-bit unsigned value. It is formed by
restoring division, one quotient bit per cycle, 17 cycles a query.

4.5 Probabilities
-----------------

``P = min(255, (E(m - x) * rcp + 2^22) >> 23)``, an 8-bit unsigned value in units of
1/256. A score that dominates its row gives 256 before the limit, so ``P`` saturates at
255.

4.6 Weighted sum and requantization
-----------------------------------

``O[q][c] = sum over keys k of the region of P[q][k] * V[k][c]``, exact in the 24-bit
accumulator (at most 22 bits are used). With the job's output multiplier ``N`` (16 bits,
unsigned) and output shift ``Z`` (0 to 31):

* ``p = O * N``;
* ``z = p`` for ``Z = 0``; otherwise ``z`` is ``p / 2^Z`` rounded to the nearest integer,
  ties to even;
* ``result = clamp(z, -128, 127)``.

5. Clocks and resets
====================

5.1 Clocks
----------

``clk_core`` runs every unit but the register bus. ``clk_ctrl`` is made from it by one
integrated clock gate whose enable is a phase register. The gate passes alternate
``clk_core`` pulses, so ``clk_ctrl`` has half the rate of ``clk_core`` and is high for
half a core period. ``clk_ctrl_out`` forwards ``clk_ctrl`` to the register fabric at the
north edge, and the register bus and ``irq`` are timed against it. A divider register
was not chosen, because the gate keeps both clocks on one tree and its output can carry
the generated clock without a buffer behind the divider.

Every path between the two domains is a single-cycle path of ``clk_core``, because every
``clk_ctrl`` edge is a ``clk_core`` edge. No crossing needs a synchronizer.

5.2 Reset
---------

``rst_n`` is active low and synchronous to ``clk_core``, and it resets both domains. It
is registered into the reset register at every ``clk_core`` edge. At the same edge the
phase register is set to 1 when ``rst_n`` is sampled low or the reset register is set,
so ``clk_ctrl`` follows ``clk_core`` from the edge after the first low sample, whatever
its phase was. The control domain therefore sees clock edges during reset, and a pulse
of any length, one edge included, resets it.

Let E0 be the first ``clk_core`` rising edge at which ``rst_n`` is sampled high. Then

* ``clk_ctrl`` and ``clk_ctrl_out`` rise at E0 and E0+1, and after that at E0+3, E0+5
  and every second edge;
* the last reset edge of the control domain is E0+1, for a pulse of any length on either
  phase. The register bus first samples a request at E0+3, the first ``clk_ctrl`` edge
  after it, and raises its ready there, so the first handshake completes at E0+5;
* the last reset edge of the core domain is E0, and the token link can accept its first
  beat at E0+2.

All registers use synchronous reset. Datapath registers have none.

5.3 Engine reset
----------------

Writing 1 to the engine reset bit resets the core domain for 4 ``clk_core`` cycles and
keeps every register of the bus, the parameter sets and the bias table. The bit reads as
1 until the reset has ended. An engine reset

* discards every job that is loading, queued or being computed;
* discards, without a check and without an event, every beat that the port has accepted
  and the window unit has not yet taken, including one accepted at the first
  ``clk_core`` edge after the write's handshake, while beats that the window unit took
  before keep their events;
* keeps ``s_axis_tok_tready`` low at the second to sixth ``clk_core`` edges after the
  write's handshake and high again at the seventh, and the next beat must then be beat 0
  of a new job;
* keeps a result beat that the output link already offers until it is accepted, and
  then, when the link is inside a packet, sends one closing beat with ``tlast`` set,
  zero data and the abort status in ``tuser`` (interface document, section 3);
* completes a register or bias table access in progress, because the bus logic runs on
  ``clk_ctrl`` and is not reset.

No port accepts a transfer while the logic behind it is in reset. An engine reset request
is not taken while the control domain is in reset, so an engine reset write cut short by
``rst_n`` is lost with the reset.

5.4 Events between the domains
------------------------------

A core-domain event, such as a framing error or the end of a job, is held in a core
register until the next ``clk_ctrl`` edge has taken it, so a one-cycle pulse on either
phase is counted once. A command from the control domain, such as the engine reset,
acts once in the core domain, on its first core edge.

6. Scan, clock gating and test
==============================

Every flop is a scan flop, in about 16 chains stitched by placement. In mode ``shift``
(``test_mode`` and ``scan_en`` high) every flop shifts on ``clk_core`` at up to 100 MHz,
and the control clock gate passes every edge. The assertions of the RTL are off while
``test_mode`` or ``scan_en`` is high, while ``rst_n`` is low and while either domain is in
reset.

Every register group with an enable sits behind a clock gate wrapper whose test enable
is ``scan_en | test_mode``. A group with a reset has its gate opened during reset. At
least 90% of the flops are gated.

A clock gate is clocked ahead of the registers that the port budgets count from, so an
enable that depends on an input port has less of the period than a register behind the
same port. The output skid buffer's head and spare gates therefore open on register
outputs only. The head gate is open while the spare entry is full, while the token buffer
holds a finished row tile and while a closing beat is pending. The spare gate is open in
the last two cases when the head is full and the spare entry is empty.
``m_axis_res_tready`` acts in the head register's data path, and a spare entry written
in a cycle in which the head beat is taken is never read. The token link's ``tvalid``
and the register bus reach the enables of the window unit and the register file, which
have 376 ps and 1,035 ps of input budget.

7. Memories
===========

All nine macros are single-port. A read returns the old word (read before write), its
data come 218 ps after the clock edge, and they are valid only in the cycle after a read
with ``ce_in`` high. The kit ships no model of the 64 by 256 macro, so the project keeps
its own, which returns unknown data after a cycle without ``ce_in``.

The table below assigns the macros.

=================  =====  =============================  ===============================
 macro              count  use                            word
=================  =====  =============================  ===============================
 fakeram7_64x256    6      Q, K and V of banks 0 and 1    one token, at its sorted address
 fakeram_256x128    2      scores, row tile g in g mod 2  8 scores of one key
 fakeram7_256x32    1      relative-position bias         4 bias bytes (section 3.6)
=================  =====  =============================  ===============================

8. Floorplan and clock structure
================================

The core area is the scan-mapped cell area of the frozen synthesis plus 12,497 um2 of
macros, divided by the 54% starting utilization, in a 3 by 2 rectangle. Bank 0 stands
against the west edge with its pins mirrored to face east, and bank 1 against the east
edge with its pins facing west. The score and bias macros sit in the middle band, south,
each with a pin channel of at least 12 um. Token input pins are on the west edge,
results on the east, the register bus, ``irq`` and ``clk_ctrl_out`` on the north, and
``clk_core``, ``rst_n`` and the test ports on the south.

``clk_core`` enters at the middle of the south edge. The tree is budgeted at about 300 ps
of insertion against the 350 ps limit (420 ps for ``clk_ctrl``), with at most 80 ps of
skew over every sink, macro clock pins included. The root buffer stands at the pin and
drives the trunk to the register mass. Clock wires are routed on M5 to M7, whose
resistance per um is 19, 12 and 13 ohm, because the trunk alone took 84 ps at SS on
M5. A clock gate with more than 32 flops is split into clones on the same enable, one
for each compact group of at most 32 flops, so that no gate's subtree is deeper than
the others and the tree's balancing adds little delay. Each SRAM clock pin is driven
through two buffers of its own from the nearest branch that feeds clock gates, which
brings it level with the gated registers around it. The trunk, that is every net of
the tree that feeds only buffers and clock gates and spans more than 40 um, is routed
with wide wires of the kit's width table (0.12 um on M5, 0.16 um on M6 and M7) at twice
the spacing: at minimum width the 175 um net from the root buffer had about 3.3 kOhm
and took 65 ps of wire delay at SS (flow run 07).

The supply grid has the cell rails on M1 and M2, straps on M5 (0.12 um every 10.8 um)
down to the rails, and straps on M8 and M9 (1.6 um every 21.6 um) with the supply pins
on M9. M6 and M7 straps of 0.544 um form a mesh every 10.8 um, every other M6 strap
under an M8 strap, because a via stack straight from M5 to M8 leaves M6 pads 1.6 um
wide against the 0.64 um limit of M6. The mesh feeds each M5 strap every 10.8 um: at
21.6 um (flow run 07) the thin M5 runs took most of a 3.39% drop. Over the SRAMs, M5
straps every 5.4 um join their M4 supply bars to the M6 straps.

The outline was set at RTL freeze (commit 7407b61), whose scan-mapped synthesis at
``NCOLS`` = 4 gave 14,609 um2 of cells (flow run 04). With the macros this sets a core of
274.59 by 183.06 um (339 row pairs) and a die of 281.07 by 187.38 um, with margins of
3.24 um at the sides and 2.16 um at the top and bottom. This outline is final, and the
block setup gives it as a fixed size. The delivered RTL, with the reset of section 5.2
and the clock gate enables of section 6, synthesizes to 14,658 um2 of cells, a starting
utilization of 54.0%. A later RTL change needs a reason from a report, a review or a
failing test.

9. Size
=======

The plan expected about 50,000 placed cells at 6 columns. The first synthesis counted
135,317 cells and 18,372 flops at 6 columns (flow run 01), so ``NCOLS`` is set to 4, the
count nearest the plan within the accepted range of 4 to 8. The block then holds about
103,000 cells after synthesis and 110,000 after placement (flow run 04), which replaces
the planned size. The table below gives the count per unit at ``NCOLS`` = 4 from run 04.

==========  ========  =======  ============  =================================
 unit        cells     flops    scan um2      main contents
==========  ========  =======  ============  =================================
 softmax     24,711    2,595    3,175         8 lanes, bias fetch, reciprocal
 array       22,256    2,630    3,100         32 PEs
 out         20,597    3,833    3,105         4 requantizers, 8 token registers
 exp         17,552    1,640    2,327         8 probability lanes
 stage       13,645    4,136    2,211         Q rows, K column registers
 window      2,198     814      399           skid buffer, framing, sort
 regs        831       197      124           bus slave, registers
 seq         817       209      128           schedule and interlocks
 others      505       7        41            clocks, resets, wrappers
 total       103,112   16,061   14,609
==========  ========  =======  ============  =================================

The count per processing element (about 700 cells) and per lane (about 3,000 cells in a
softmax lane and 2,200 in a probability lane) is what ASAP7's small cells give for
multipliers, adders and their pipeline registers. Nothing was added or removed to reach
a size.
