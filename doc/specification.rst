=========================
Bromyard-TQ specification
=========================

Bromyard-TQ is one chroma transform and quantization lane of a VVC intra
encoder. For every candidate chroma leaf of the partition search it costs three
residual choices (Cb alone, Cr alone and the joint Cb-Cr mode), picks the
cheaper of separate coding (Cb plus Cr) and joint coding, sends the winning
levels with a mode and cost word, and returns the winner's reconstructed
samples to the intra predictor. The lane is one flat block, ``bromyard_tq``,
closed on ASAP7 at 1.125 GHz (889 ps) with ten SRAM macros and about 121,000
standard cells. The transcoding chip carries eight lanes, two per encoder core.

Leaves are 4:2:0 chroma at 10 bits, with width W and height H each 4, 8, 16
or 32 samples. The ports, their beats and the control registers are specified
in the interface specification.

Design
======

Residual beats enter on the west side, four Cb and four Cr samples a cycle.
The residual stage writes each beat into one of two ping-pong residual banks
and passes its Cb samples straight to the transform array, which starts the
leaf's first row pass while the leaf arrives. The array then runs the rest of
the forward passes from the bank and the transpose buffers, and writes the
coefficients of each choice into that choice's coefficient buffer. Each choice
has its own quantizer lane and trellis engine. An engine finds the last
position that can quantize to a nonzero level, runs the four-state dependent
quantization trellis back to position 0, and knows the choice's cost when the
trellis ends. Its traceback then writes the chosen levels over the
coefficients. The sequencer compares the costs as soon as the last trellis
ends. The array runs the inverse of the winning choice, and its last pass
streams into reconstruction, which adds the prediction and sends the samples
back on the north side. The winner's levels leave on the east side. The
registers on the south side hold the configuration and the rate tables.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 20 62

   * - unit
     - modules
     - function
   * - residual stage
     - ``tq_residual``
     - Residual port, bank writes, the Cb arrival stream to the array, the
       joint residual on bank reads, and the dropped energy of the joint mode.
   * - transform array
     - ``tq_transform``
     - ``TRANSFORM_COLUMNS`` column units shared by the model's forward DCT-II
       and the standard's dequantization and inverse.
   * - quantizer
     - ``tq_quantizer``
     - Three lanes, one per choice, giving each position its candidate levels
       with their distortion and rate folded into candidate costs.
   * - trellis engines
     - ``tq_trellis`` (three)
     - The four-state trellis at one position a cycle, the choice's cost, and
       the traceback that stores the levels.
   * - reconstruction
     - ``tq_reconstruct``
     - Prediction requests and buffer, prediction plus residual, clipping and
       the reconstructed stream.
   * - sequencer and registers
     - ``tq_sequencer``, ``tq_registers``
     - Leaf schedule, buffer ownership, implicit split, decision, levels port
       and counters. AXI4-Lite slave, configuration, rate tables and status.

SRAMs are instantiated through ``tq_sram_256x128``, ``tq_sram_256x64`` and
``tq_sram_256x32``, and every clock gate through ``tq_clock_gate``. The one
sizing parameter is ``TRANSFORM_COLUMNS`` of ``bromyard_tq``. The lane is
built with 2 columns and the RTL also builds with 4. Eight columns are not
built, for the reason given under the transform array. The budgets below for 8
columns are derived from the same schedule.

Size
----

The lane was planned at about 50,000 placed cells with 4 columns. The first
synthesis counted 143,059 cells at 4 columns, so the lane is built at 2, the
count within 2 to 8 nearest the planned size, and its planned size is now the
synthesis at 2 columns: 121,006 cells and 16,202 um2 of standard cells (run
08). The cells by unit are these:

================  ==============  ==============  ============
unit              4 columns       2 columns       change
================  ==============  ==============  ============
transform array   61,468          39,466          -36%
quantizer         27,966          28,235          +1%
trellis engines   24,869          25,146          +1%
reconstruction    9,225           9,469           +3%
sequencer         8,685           8,808           +1%
residual stage    6,968           7,002           0%
registers         2,834           2,840           0%
lane              142,054         121,006         -15%
================  ==============  ==============  ============

The array does not halve. It keeps four columns' worth of input vectors
(6,549 of its 7,269 flip-flops stay), and its dequantizers, row-pass lanes,
output slots and control are sized by the four-value word, not by the columns.
The other units do not depend on the column count. Reconstruction grew by its
added output stage.

Two columns cost throughput. The ten passes of a leaf take twice as long, so
the workload's 16x16 leaves take 1,312 cycles on average against 745 at 4
columns, a dense 16x16 leaf 1,525 against 1,029, and the workload's stream of
leaves takes 39,209 cycles against 23,281, a leaf rate 41% lower (bench run
``+test=workload`` at each count). The measured latencies of dense leaves are
given with the cycle budget.

Algorithm
=========

This section defines the results. The reference model implements it, and the
RTL and the testbench are compared with the model bit for bit. Shifts written
``>>`` are arithmetic (floor), ``clip16`` clips to [-32768, 32767], and sums are
taken at full width before any shift or clip.

Leaves and transform blocks
---------------------------

Residual samples are signed and must lie in [-1023, 1023]. The lane does not
check the range. The maximum transform size ``max_tb`` is 32 or 16 (a
configuration bit). A leaf is tiled by transform blocks (TBs) of
``tbW = min(W, max_tb)`` by ``tbH = min(H, max_tb)``, so a leaf has one, two or
four TBs. TB (tx, ty) covers x in [tx*tbW, (tx+1)*tbW) and y likewise, and TBs
are ordered in raster order with ty outer and tx inner. Every TB is
transformed, quantized and traced back in turn, the costs of a choice are
summed over the leaf, and one decision is made per leaf.

Configuration
-------------

The following values are latched for each leaf with its first residual beat:
``qp`` (0 to 51), ``lambda`` (16 bits), the joint sign ``s`` (+1 or -1),
``max_tb`` and ``energy_scale`` (16 bits). The rate table ``RT[pc][m]`` (pc 0
to 3, m 0 to 7, 12-bit entries) is not latched, because it can only be written
while no leaf is in the lane. From the configuration and the TB size:

::

   qp1 = qp + 1,  per = qp1 / 6,  rem = qp1 % 6
   S = log2(tbW) + log2(tbH),  rect = S & 1,  bdShift = 6 + rect + (S >> 1)

========================  =====  =====  =====  =====  =====  =====
rem                       0      1      2      3      4      5
========================  =====  =====  =====  =====  =====  =====
``quantScale[0][rem]``    26214  23302  20560  18396  16384  14564
``quantScale[1][rem]``    18396  16384  14564  13107  11651  10280
``levelScale[0][rem]``    40     45     51     57     64     72
``levelScale[1][rem]``    57     64     72     80     90     102
========================  =====  =====  =====  =====  =====  =====

Joint residual and dropped energy
---------------------------------

The joint residual of a sample is ``rJ = (cb + s*cr) >> 1``. The joint mode
codes ``rJ`` and drops the difference ``d = cb - s*cr``. Its energy
``E = sum(d*d)`` over every sample of the leaf is accumulated as the beats
arrive, in 32 bits saturating at 2^32 - 1 (residuals in range cannot reach it).
The dropped cost is ``min((E * energy_scale) >> 12, 2^23 - 1)``. The
recommended ``energy_scale`` is
``min(65535, round(2^(29 - 2*per) / levelScale[0][rem]^2))``, which is 161 at
QP 32 and is the reset value.

Forward transform
-----------------

The forward transform is the model's DCT-II, applied to Cb (``r = cb``), Cr
(``r = cr``) and the joint residual (``r = rJ``), TB by TB. The N-point matrix
entry ``T_N[k][n]`` (N = 4, 8, 16 or 32) follows from
``j = (k * (32/N) * (2n + 1)) mod 128``, ``m = j mod 64`` and
``m' = min(m, 64 - m)``. Its magnitude is ``mag[m']`` from the table below, and
it is negative when 32 < j < 96. Row k = 0 is all 64, and m' = 32 never occurs.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
m'     1    2    3    4    5    6    7    8    9    10   11   12   13   14   15   16
mag    90   90   90   89   88   87   85   83   82   80   78   75   73   70   67   64
m'     17   18   19   20   21   22   23   24   25   26   27   28   29   30   31
mag    61   57   54   50   46   43   38   36   31   25   22   18   13   9    4
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The row pass and the column pass are, for every row y and column k of a TB:

::

   Y[y][k] = clip16((sum_n T_tbW[k][n] * r[y][n] + (1 << (sh1 - 1))) >> sh1),  sh1 = log2(tbW) + 1
   Z[m][k] = clip16((sum_y T_tbH[m][y] * Y[y][k] + (1 << (sh2 - 1))) >> sh2),  sh2 = log2(tbH) + 6

``Z[m][k]`` is the coefficient at x = k, y = m of the TB.

Scan and position class
-----------------------

Positions are visited in the up-right diagonal scan. For a w by h grid, the
diagonals d = 0, 1, 2 and so on are taken in turn, and within a diagonal y runs
from ``min(d, h - 1)`` down to ``max(0, d - (w - 1))`` with x = d - y. The scan
index of coefficient (x, y) in a TB is ``16 * sbIdx + posIdx``, where
``sbIdx`` is the diagonal index of sub-block (x >> 2, y >> 2) in the
(tbW/4) by (tbH/4) sub-block grid and ``posIdx`` that of (x & 3, y & 3) in the
4x4 grid. The position class ``pc`` depends on d = x + y in TB coordinates. It
is 0 for d = 0, 1 for d up to 2, 2 for d up to 5 and 3 beyond.

Quantizer
---------

Each lane treats every coefficient c of a TB as follows:

::

   qs = quantScale[rect][rem],  qshift = 18 + per - bdShift      (7 to 18)
   uf = min((|c| * qs) >> qshift, 2096896)                      (|c| per step, in 1/64)
   u  = uf >> 6

A coefficient is significant when ``uf >= 64``, that is, at least one step. The trellis state selects one
of two quantizers. Quantizer 0 (states 0 and 1) has ``kL = u >> 1``, quantizer
1 (states 2 and 3) has ``kL = (u + 1) >> 1``, and both have ``kH = kL + 1``.
Level k lies at point ``2k`` in quantizer 0, and at ``2k - 1`` (0 for k = 0) in
quantizer 1. For each quantizer the even candidate ``kE`` is whichever of
``kL`` and ``kH`` is even and the odd candidate ``kO`` the other. The zero
candidate (k = 0, point 0) is shared by both quantizers. The cap on ``uf``
keeps every candidate level below 16,384, so every stored value fits 16 bits.

A candidate at point p has distortion ``D = ((uf - (p << 6))^2) >> 8`` and rate

::

   R(k, pc) = RT[pc][min(k, 7)] + (k >= 7 ? 64 * floor(log2(k - 6)) : 0)      (1/32 bit)

Its cost is ``C = min(10922, w*D + ((lambda * R) >> 8))``, with weight w = 1 in
the Cb and Cr lanes and w = 2 in the joint lane. The joint residual is
reconstructed into both components, so its quantization error counts twice.
Every position thus gives five costs (``Cz``, ``Ce[0]``, ``Co[0]``, ``Ce[1]``,
``Co[1]``) and four levels (``kE[0]``, ``kO[0]``, ``kE[1]``, ``kO[1]``). A
position that the trellis skips has the zero distortion
``Dz = w * ((uf * uf) >> 8)``, with no rate and no saturation.

Distortion is counted in sixteenths of a squared step. With the candidate
cost capped at 10,922 (683 squared steps), a finer unit lets the rate of a
large level reach the cap, and every candidate of a large coefficient then
ties at the cap and the tie goes to zero. At the recommended lambda (576 at QP
32) the rate of level 11,408 costs 2,536, well below the cap.

Trellis
-------

The trellis of a TB starts at ``start``, the largest scan index whose
coefficient is significant, and visits positions ``start`` down to 0, one a
cycle. A TB without a significant coefficient has no trellis, all its levels
are 0 and its cost is the sum of ``Dz`` over all its positions.

The four states and their transitions are the standard's. State t uses
quantizer ``t >> 1``. For a next state t, ``pe(t)`` is the predecessor that
reaches t with an even level and ``po(t)`` the one that reaches it with an odd
level.

=====  =========  ================  ===============  =====  =====
state  quantizer  next, even level  next, odd level  pe(t)  po(t)
=====  =========  ================  ===============  =====  =====
0      0          0                 2                0      1
1      0          2                 0                2      3
2      1          1                 3                1      0
3      1          3                 1                3      2
=====  =========  ================  ===============  =====  =====

Path costs ``J`` are 16 bits and wrap modulo 2^16. Two costs are compared by
``lt(a, b)``, which is bit 15 of ``(a - b) mod 2^16``. Before the first
position ``J[0] = 0`` and only state 0 is valid. At each position the options
for next state t are

::

   A = J[pe] + Cz,   B = J[pe] + Ce[q(pe)],   C = J[po] + Co[q(po)]     (mod 2^16)

where A and B are valid when ``pe`` is valid and C when ``po`` is valid. C is
taken when it is valid and either A and B are invalid or ``lt(C, A)`` and
``lt(C, B)`` both hold. Otherwise B is taken when A and B are valid and
``lt(B, A)``, otherwise A when A and B are valid, and otherwise t becomes
invalid. Ties therefore go to A, then B. The decision code of t is 0 for A (and
for an invalid state), 1 for B and 2 for C. The valid bits mask the three
starting states that no path reaches. After the first position states 0 and 2
are valid, and after the second all four.

The modular compare is exact because no two compared values differ by 2^15 or
more. Costs on a path never fall, and every state is reached from every other
in two steps, so the stored path costs lie within two candidate costs of each
other. Each option adds at most one more. With candidate costs saturated at
10,922, compared sums differ by at most 3 x 10,922 = 32,766, below
2^15 = 32,768. Saturation at 16,383 would allow 49,149, and a dearer path could
then win. The model asserts both bounds on every position.

After position 0 the best state is found by taking t = 0 to 3 in turn and
keeping t when it is valid and either no state is kept yet or
``lt(J[t], J[best])``. The trellis cost is the true, unwrapped ``J[best]``.
The engine accumulates it outside the loop as the sum of
``(M(i) - M(i + 1)) mod 2^16`` over the positions, where ``M(i)`` is the
minimum over the valid states after position i by the same rule, and
``M(start + 1) = 0``. Each increment lies in [0, 10922], so it is exact.

The cost of a TB is its trellis cost plus the sum of ``Dz`` over its positions
after ``start``. The cost of a choice is the sum of its TB costs, saturating at
2^23 - 1. The joint cost adds the dropped cost, saturating. The separate cost
is ``min(Cb + Cr, 2^23 - 1)``. The joint choice wins only when its cost is
strictly lower than the separate cost.

Traceback and stored levels
---------------------------

The traceback starts in the best state after position 0 and walks i = 0, 1, up
to ``start``. At each position it reads the decision code d of the current
state, takes the predecessor p (``po`` when d = 2, ``pe`` otherwise) and the
level k (0 for d = 0, ``kE[q(p)]`` for d = 1, ``kO[q(p)]`` for d = 2), and
moves to p. The value stored for the position is the standard's
TransCoeffLevel scaled for dependent quantization:

::

   v = 0                      (k = 0)
   v = 2k      or  2k - 1     (quantizer q(p) = 0 or 1), negated when c < 0

Positions after ``start`` store 0, and ``|v|`` is at most 32,766. Because ``v``
carries the quantizer, the inverse needs no state and can read the block in any
order. The levels port sends ``k = sign(v) * ((|v| + 1) >> 1)``.

Inverse and reconstruction
--------------------------

The inverse is the standard's. For every TB:

::

   ls = (16 * levelScale[rect][rem]) << per
   d[m][x] = clip16((v * ls + (1 << (bdShift - 1))) >> bdShift)
   g[n][x] = clip16((sum_m T_tbH[m][n] * d[m][x] + 64) >> 7)
   res[y][n] = clip16((sum_k T_tbW[k][n] * g[y][k] + 512) >> 10)

The reconstructed sample is ``clip(0, 1023, pred + res)``. When the separate
choice wins, Cb and Cr use their own inverses. When the joint choice wins, the
inverse of the joint levels gives ``rJ'``, and the residual is ``rJ'`` for Cb and
``s * rJ'`` for Cr. The product is formed before the clip, so ``rJ' = -32768``
with s = -1 adds +32768 and does not wrap.

Memories
========

Every SRAM is single-ported with no write mask. In any cycle it is read or
written, never both, and every write is a whole word. Read data appears after
the clock edge that takes the read and is valid during the next cycle only, so
every client registers it before further logic. The sequencer gives each buffer
to one unit at a time. In scan shift every chip enable is held low inside the
wrapper.

.. list-table::
   :header-rows: 1
   :widths: 28 17 55

   * - instances
     - macro
     - contents
   * - ``u_residual_bank0``, ``u_residual_bank1``
     - ``fakeram_256x128``
     - One leaf's residual beats in the beat layout (Cb samples in the low
       half). After the leaf's Cb inverse, the parked Cb residual with the Cr
       half zero.
   * - ``u_transpose0``, ``u_transpose1``
     - ``fakeram_256x64``
     - Values between the two passes of a transform (``Y`` forward, ``g``
       inverse), one 32x32 component each.
   * - ``u_coefficient_cb``, ``u_coefficient_cr``, ``u_coefficient_joint``
     - ``fakeram_256x64``
     - One choice's coefficients ``Z`` for the whole leaf, overwritten by the
       traceback with stored values ``v``.
   * - ``u_decision_cb``, ``u_decision_cr``, ``u_decision_joint``
     - ``fakeram7_256x32``
     - One TB's decision codes, eight bits a position (two a state), four
       positions a word, up to 1,024 positions.

The 64-bit and 128-bit buffers share one address map in leaf coordinates. The
word at address ``y*8 + (x >> 2)`` holds the four values at x to x + 3 of row y,
value j in bits [16j+15:16j]. In a residual bank the Cb samples take bits
[63:0] and the Cr samples bits [127:64], as in the residual beat. Scan
positions 4a to 4a + 3 of a TB share decision word a.

The traceback rewrites only the sub-blocks it visits, four words each. A
sub-block after the one holding ``start`` keeps its forward coefficients, so
each engine reports a coded sub-block mask (bit ``ys*8 + xs`` in leaf sub-block
coordinates), and every later reader of the buffer reads an uncoded sub-block
as zero.

Units and pipelines
===================

Residual stage
--------------

``res_ready`` is registered, and a skid buffer of three entries, written and
read round by pointers, holds the beats that arrive while it falls. The stage decodes the descriptor, writes one bank word
a beat, sends the beat's four Cb samples to the array as the array takes them,
and adds the four squared differences of the beat to the dropped energy. After
a core reset it discards beats until one carries ``res_first``. On later bank
reads it registers the read data and presents Cb, Cr or the joint residual to
the array.

Transform array
---------------

A column unit gives one output value a cycle as the dot product of a held
input vector with one row of the matrix. It holds two input vectors of 32
values (two pairs with 2 columns, as below), so the next vector loads while
the current one is used, and it uses the even and odd halves of the matrix
(partial butterfly), so it needs 16 multipliers of 16 by 8 bits rather than
32. The stages are the registered source read, the butterfly, the staging
registers, the shadow and vector registers, the products, the adder tree, and
the rounding, shift and clip before the write. For the inverse column pass the
unit dequantizes each value as it loads. About nine cycles pass from the first
read of a pass to its first write, and the budget below uses that figure.

A word reaches the unit's shadow registers, which hold the vector being loaded,
over these cycles, counted from the cycle in which the array decides to read
it:

=====  ======================================================================
cycle  load step
=====  ======================================================================
0      read decision, address registered
1      SRAM read
2      read data registered in the sequencer or the residual stage
3      read data registered in the array (an arrival beat is taken here)
4      butterfly sums and differences, row-pass lanes or dequantized values
       formed and registered in each unit's staging registers, and the
       shadow write enables decoded and registered
5      shadow registers written from the staging registers, and the job may
       start
=====  ======================================================================

A level read takes one cycle more, because its product with the scale is
registered before the shift and rounding, and an arrival beat takes two cycles
from the beat to its shadow write. The staging registers hold the low and high
half of each lane (the butterfly sum and difference, the dequantized value or
the row-pass lane), and lane 0 keeps one pair for each slot of a row group, so
that a shadow register loads from a register with no logic between them.
Every shadow register is clock gated per slot, lane and half, and its gate is
enabled directly by a register, so neither the buffer data nor the slot decode
reaches a shadow register or a gate enable in the cycle in which it is formed.
The input vector's gates are enabled by the unit's registered job start.

A buffer word holds four values of one row, and no buffer has a write mask,
so the array writes every word whole and once, in the same order and at the
same addresses at either column count. In a column pass value j of each word
comes from unit j mod ``TRANSFORM_COLUMNS``, which holds the input vector of
that column. With 4 columns the four units give a whole word together. With 2
columns each unit holds the vectors of values j and j + 2 and serves them in
turn, so the array has as many vector registers as with 4. The units give
values 0 and 1 of a word first, which are held in a register at the array
output, and the word is written when values 2 and 3 follow. In a forward
column pass the two columns of a unit alternate every cycle, once for each
output row. In an inverse column pass each column takes two cycles, for its
even and odd half, so they alternate every two cycles.

In a row pass every unit uses the same row vector, and output k comes from
unit k mod ``TRANSFORM_COLUMNS``. With 2 columns outputs 4w and 4w + 1 are
held until 4w + 2 and 4w + 3 follow, so that word w is written whole. The
inverse row pass gives outputs n and N - 1 - n of a TB row of N values from
the same butterfly, so with 2 columns the word holding n and the word holding
N - 1 - n are both completed from held values.

The 4x4 inverse row pass is the exception. With 4 columns units 0 and 1 form
the even halves and units 2 and 3 the odd halves, and the sums and
differences across them give the whole row in one cycle. With 2 columns unit n
forms the even and then the odd half of butterfly n over two cycles, and the
two units give the whole row at once with no held values.

The passes take twice as long with 2 columns. The issue cycles of one job are
these, for a TB of width or height N:

=================================================  =========  =========
job                                                4 columns  2 columns
=================================================  =========  =========
row pass, one row of the TB                        N/4        N/2
column pass, four adjacent columns of the TB       N          2N
=================================================  =========  =========

The array takes the words of a job as fast as the source gives them and then
waits for the units, so with 2 columns it reads about one word every other
cycle, and during the Cb row pass the residual port takes a beat about every
other cycle. The last inverse pass writes in leaf raster order, four adjacent
samples of a row a word, because reconstruction relies on that order.

Eight columns are not built, and ``tq_transform`` stops elaboration with an
error for any count but 2 and 4. The array takes one buffer word a cycle, so
eight columns could only be kept busy by running the Cb and Cr passes of one
kind side by side, four columns each. That needs a second read and write port
pair between the array and the buffers and a sequencer that issues two passes
at once, and the joint passes would still run at four values a cycle, because
the joint residual and the joint coefficient buffer give one word a cycle. It
would also double the array, the largest unit of the lane, which is built at 2
columns because that count comes nearest its planned size.

Quantizer and trellis engines
-----------------------------

During the forward column pass into its coefficient buffer, each engine
observes the writes and records, for every TB, ``start`` and the zero
distortion of the positions after it. When the pass ends the engine runs each
TB in turn. Its quantizer lane reads one coefficient a cycle in reverse scan
order and computes ``uf``, the candidates, the squared errors, the rate lookups
and ``lambda * R``, and the saturated candidate costs in earlier pipeline
stages. The candidate costs are registered at the trellis, so the loop holds
only a 16-bit add, a three-way compare and a select for each state. The
decision codes of four positions are gathered and written as one word. The
true cost is accumulated in a 23-bit saturating register outside the loop.

The traceback then reads the decisions from position 0 upward and, sub-block
by sub-block, reads the four coefficient words, forms the stored values and
writes the four words back. That is two port cycles a word. The decision
buffer holds one TB, so with an implicit split the trellis of the next TB waits
for the traceback of the current one. The choice's cost is valid from the end
of its last trellis.

Reconstruction
--------------

From the joint forward column pass on, reconstruction requests the leaf's
prediction one beat a cycle into a 16-beat buffer. It requests only while the
buffer has room for every response outstanding. The final inverse pass starts
only when the buffer holds ``min(16, W*H/4)`` beats or all that remain, so the
stream never waits within the response bound. Each beat of residual is added to
its prediction, clipped to 10 bits and sent from a register. For the separate
choice the Cr residual comes from the final pass and the Cb residual is read
from the bank where it was parked.

Sequencer and registers
-----------------------

The sequencer runs the schedule below, owns the multiplexers in front of every
buffer, starts the engines, makes the decision, and reads the winner's levels
out to the levels port through a small output queue that absorbs the SRAM read
latency under backpressure. It counts completed leaves and joint wins. The
register block holds the AXI4-Lite slave on ``axi_clk``, the configuration,
the rate table, the status and the phase monitor.

Leaf schedule
=============

A leaf uses residual bank b, bank 0 for the first leaf after a core reset and
then alternating. The array runs the passes below in order, each over the
whole leaf. A pass is issued once its condition holds and the pass before it
has issued its last read, unless it reads a buffer that an older pass is still
writing (pass 2 until the last beat is in the bank, 6 after 4, 8 after
7, 10s after 9 and 11j after 10j). At most two passes are in flight, and their
writes leave in pass order. SRAM reads follow the newest pass and writes the
oldest pass still writing.

=====  ====================  ================================  =====================================
pass   function              source, destination               waits for
=====  ====================  ================================  =====================================
1      Cb forward row        arriving beats, transpose0        the leaf's first beat
2      Cr forward row        bank b, transpose1                the leaf's last beat
3      Cb forward column     transpose0, coefficient_cb        the previous leaf's Cb levels read
4      joint forward row     bank b, transpose0
5      Cr forward column     transpose1, coefficient_cr        the previous leaf's Cr levels read
6      joint forward column  transpose0, coefficient_joint     the previous leaf's joint levels read
7      Cb inverse column     coefficient_cb, transpose0        the Cb engine
8      Cb inverse row        transpose0, bank b (parked)
9      Cr inverse column     coefficient_cr, transpose1        the Cr engine
10s    Cr inverse row        transpose1, reconstruction        the decision (separate wins)
10j    joint inverse column  coefficient_joint, transpose0     the joint engine (joint wins)
11j    joint inverse row     transpose0, reconstruction
=====  ====================  ================================  =====================================

The interleaving keeps every column pass away from the transpose buffer that
the pass before it wrote. The Cb engine runs when pass 3 ends, the Cr engine
when pass 5 ends and the joint engine when pass 6 ends, and pass 6 also starts
the prediction requests. The decision is made when all three costs are valid,
ahead of the last traceback. Pass 9 is skipped when the joint choice has
already won, and passes 10j and 11j replace 10s when it wins. The final row
pass also waits for the prediction buffer.

Levels are read out once the decision is made, the winner's engines are done
and the inverse column passes that read the winner's coefficient buffers have
ended. A coefficient buffer is free for the next leaf once its levels have been
read out, or at once when its choice lost. A leaf is done when its last level
beat has been taken and its last reconstructed beat sent.

Acceptance
----------

A new leaf is accepted only when, at the ``clk`` edge before, the lane was
enabled, the array had finished every pass of the previous leaf, and the other
bank was free. The array can then
run the new leaf's Cb row pass on its arriving beats, so a leaf's latency
(counted from its first residual beat) never includes time spent behind
another leaf in the array, and a source in a sustained stream waits at the port
instead. The array thus holds one leaf at a time, and in a stream the lane
completes one leaf in about its own latency.

One wait remains. A small leaf that follows a large leaf won by the separate
choice can reach pass 5 while the previous leaf's Cr levels are still being
read out. After a 32x32 leaf, the last of its 512 level beats leaves about 250
cycles after its last reconstructed beat, so at 4 columns a following 4x4 leaf
waits about 200 cycles at pass 5 and an 8x8 leaf about 150. Leaves of 256
samples or more do not wait, so the 16x16 figure below is not affected.

Cycle budget
------------

The latency of a leaf runs from the clock edge that takes its first residual
beat to the edge that ends the cycle in which its last reconstructed beat is on
``pred_recon``. The figures below are
derived from pass lengths, not measured. They rest on these assumptions:

* A pass over a leaf of N = W*H samples takes N/4 cycles plus a pipeline
  latency of 9 at 4 and 8 columns, and N/2 + 9 at 2 columns. At 2 columns the
  residual port therefore takes a beat every other cycle. At 8 columns the Cb
  and Cr passes of one kind (passes 1 and 2, 3 and 5, 7 and 9) run together in
  one pass time.
* A trellis over L positions takes L + 8 cycles. A traceback takes L/2 cycles
  plus 4 a sub-block.
* The decision follows the last trellis by 2 cycles, and the last
  reconstructed beat leaves 4 cycles after the final pass ends.
* Dense content has its last significant position at the end of the scan in
  every choice. Workload content is taken to have it at a quarter of the scan
  in every choice, which the workload measures.
* ``max_tb`` is 32, the levels port is never stalled and every prediction
  response arrives within the bound.

Each cell gives the latency in cycles when the separate choice wins and when
the joint choice wins. The latency depends only on N under these assumptions.

===================  =====  ===========  ===========  ===========  ===========  ===========  ===========
leaf sizes           N      2 columns,   2 columns,   4 columns,   4 columns,   8 columns,   8 columns,
                            dense        workload     dense        workload     dense        workload
===================  =====  ===========  ===========  ===========  ===========  ===========  ===========
4x4                  16     174 / 176    174 / 174    134 / 144    134 / 134    105 / 118    95 / 108
4x8, 8x4             32     254 / 268    254 / 254    187 / 204    174 / 174    153 / 170    123 / 140
8x8, 4x16, 16x4      64     414 / 452    414 / 414    299 / 324    254 / 254    249 / 274    179 / 204
8x16, 16x8, 4x32,    128    747 / 820    734 / 734    523 / 564    414 / 414    441 / 482    291 / 332
32x4
16x16, 8x32, 32x8    256    1419 / 1556  1374 / 1374  971 / 1044   734 / 734    825 / 898    515 / 588
16x32, 32x16         512    2763 / 3028  2654 / 2654  1867 / 2004  1374 / 1374  1593 / 1730  963 / 1100
32x32                1024   5451 / 5972  5214 / 5214  3659 / 3924  2654 / 2654  3129 / 3394  1859 / 2124
===================  =====  ===========  ===========  ===========  ===========  ===========  ===========

On workload content at 2 and 4 columns both choices end after ten passes, so
the latency is the array's floor of 10 passes plus 4 cycles. At 8 columns the
separate choice needs seven pass times and the joint choice eight. On dense
content the trellises and tracebacks set the latency. For a dense 16x16 leaf at
4 columns the forward passes end at cycle 438, the Cb, Cr and joint engines
finish at 675, 821 and 894, the decision is made at 704, and the final pass
ends at 967 (separate) or 1,040 (joint).

The workload's 16x16 leaves must average at most 1,470 cycles at 2 columns,
the count built, and at most 770 at 4. The measured latencies of dense leaves,
one won by each choice, are these. They come from the dense run of the column
tests (``tests/columns/run.sh``), which replays a dense vector set through the
bench's ``+test=workload`` with ``+leaf_latency``.

=====  ===================  ===================  ===================  ===================
leaf   2 columns, separate  2 columns, joint     4 columns, separate  4 columns, joint
=====  ===================  ===================  ===================  ===================
4x4    182                  181                  160                  159
8x8    430                  449                  329                  332
16x16  1,412                1,525                980                  1,029
32x32  5,298                5,791                3,530                3,767
=====  ===================  ===================  ===================  ===================

At 2 columns the workload measures 1,312 cycles (``+test=workload``). At 4
columns the derived figure is 734, for passes that run one at a time. With the
overlap of passes the workload measures 745 cycles and the dense leaf 1,029
(``+test=workload`` at 4 columns, as the column tests build the lane), because
the pipeline latency of a single pass is 15 to 29 cycles rather than the 9
assumed here. It stays at 734 for the separate choice while the last
significant position lies within the first 118 of the 256 scan positions, and
the joint choice stays within 770 while it lies within the first 95. With
``max_tb`` 16 a 32x32 leaf splits into four TBs, and its dense figures rise to
3,683 and 3,948 because each engine's trellises wait for its tracebacks. Its
workload figure stays at 2,654.

The workload run sends a sustained stream of leaves of every size at QP 32,
whose residuals are a synthetic textured picture less a planar prediction of
each leaf. The model's vector generator defines the picture and writes the
stream. The run prints ``FIGURE leaf16_cycles N``, the mean latency of its
16x16 leaves, and ``FIGURE leaf16_dense_cycles N`` for one dense 16x16 leaf.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 34 12 42

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - port ``clk``
     - 0.889 ns
     - everything except the register block
   * - ``axi_clk``
     - ``u_axi_clock_gate``, enabled by ``axi_phase``
     - 1.778 ns
     - AXI4-Lite slave, configuration and rate-table registers

``axi_clk`` is the AXI4-Lite clock, divided from ``clk`` and synchronous to
it. The chip's clock controller drives ``axi_phase`` high in every other
``clk`` cycle, in the cycle before each rising edge of its own AXI4-Lite clock,
so the gated clock rises with the master's and is high for one ``clk`` phase.
In the constraints ``axi_clk`` is a clock generated on the gate output with
edges 1, 2 and 5 of ``clk``. Both clocks hang on one tree, so paths between
them are timed as single-cycle paths at 889 ps and there is no clock-domain
crossing.

The gate that makes ``axi_clk`` is enabled by ``axi_phase`` alone and has no
reset term. A reset term would hold the gate open while ``s_axi_aresetn`` is
low and run ``axi_clk`` at 889 ps, a rate that the constraints do not
describe. The extra edge would also sample ``s_axi_aresetn`` exactly when a
master may release it, 889 ps after its own clock edge, and the reset register
that it could leave metastable also controls the gate. A reset term is not
needed, because ``axi_phase`` alternates from power-up on, during either reset
too, so ``axi_clk`` always has edges. Every other functional clock gate whose
registers have a synchronous reset has its domain's reset in its enable, so
that the reset always sees a clock edge. The gates of the SRAM macros and of
the rate table serve no reset. The gates of the column units' input vectors are enabled directly
by registers that are set in reset, so they open from the second cycle of a
core reset. The registers behind them have no reset.

Resets
------

Both resets are synchronous and active low. ``rst_n`` belongs to ``clk`` and
``s_axi_aresetn`` to ``axi_clk``. No port accepts a transfer while the logic
behind it is in reset. ``rst_n`` is registered once at its pin and then
distributed, because a tree over 18,000 flip-flops does not fit in the 489 ps
left after the pin's 400 ps input delay. The core therefore enters and leaves
reset one ``clk`` edge after the pin.

A core reset alone empties the pipeline, ends the level and reconstructed
streams where they stand, and clears the leaf counters and the phase error.
The configuration and
the rate table keep their values. Afterwards the residual port discards beats
until one carries ``res_first``, the levels port begins its next leaf with
``level_first``, and the lane makes no prediction request for eight cycles and
discards any response that arrives with no request outstanding. The next
leaf's first request carries ``pred_first`` and the leaf number, so the
predictor restarts on that leaf.

An AXI4-Lite reset alone returns the configuration to its reset values, which
clears the enable bit. The rate table has no reset, so leaves in flight keep
reading the table they started with. The lane
finishes the leaves it has accepted with the configuration latched at their
first beats. A leaf can still start at the next ``clk`` edge, with the reset
configuration, and after that none starts until the lane is enabled again. The interface
specification gives, for each port, which transfer is taken at the reset edge
and when transfers resume.

Modes, scan and clock gating
----------------------------

The modes are ``func`` and ``shift``. In ``shift`` the clock is ``clk`` at
5 ns (200 MHz), ``scan_enable`` is 1, every clock gate is open through its
test enable (including the ``axi_clk`` gate, so ``axi_clk`` follows ``clk``)
and every SRAM chip enable is low. Every flip-flop is a scan flip-flop on
``clk``. The flip-flops form 16 balanced chains from ``scan_in[15:0]`` to
``scan_out[15:0]``. Each chain ends on the flip-flop nearest its
``scan_out`` pin, so that the output path fits the 400 ps budget of the
functional mode. The chains are stitched after placement and ordered again
once the clock tree is built: the flip-flops follow the tree branch by branch,
nearest flip-flop first within a leaf net, and the walk is cut into the 16
chains at their lengths and end flip-flops. A link between flip-flops on
different branches misses hold at the fast corner by the derate on the
insertion delay, which the placement order gave 6,433 links and the tree order
310. ASAP7's scan flip-flops have only an inverted output, so a
chain inverts at every flip-flop and its output is the input delayed by its
length and inverted when the length is odd.

Clock gating
------------

Clock gating is written in the RTL, and every gate is a ``tq_clock_gate`` (the
kit's ICG cell, a latch that holds the enable while the clock is low and an AND
gate) with ``scan_enable`` as its test enable, so that every gate is open in
``shift``. A gate's clock input arrives ahead of the registers behind it by
the gate's own delay and that of the branch after it, 66 to 79 ps at the slow
corner on the column units' gates, and the gate's setup there is 47 to 94 ps
against 19 to 25 ps for a flip-flop. Its enable is therefore formed from
registers through a few levels of logic at most, never from an SRAM read or
an input port, and it is checked like a register input at the gate.

The SRAM macros are clocked only in cycles that may hold an access. Each SRAM
wrapper gates the macro's clock with an ICGx5, enabled by a registered
superset of the macro's chip enable, which the sequencer forms for the banks,
transpose and coefficient buffers and each trellis engine for its decision
buffer. The chip enable itself cannot serve, because the arrival pop reaches
a bank's chip enable through the transform array's ready, 15 cells deep.
ICGx1 would delay the macro clock by 150 ps at the slow corner and drive its
25 fF pin with 151 ps of slew at TT, where ICGx5 comes close to the clock
buffer that it replaces.
The macros' model draws 1.345 pJ at each clock edge, about 3.0 mW at
1.125 GHz, whether or not the macro is accessed, while in the workload each
macro is accessed in 1.4% to 31% of the cycles. The macro's read data stay at
its output until the next access, where an ungated macro without chip enable
makes them unknown, and every unit takes them in the cycle after the read. The
project's SRAM models make them unknown one clock period after the read, so
that a simulation still fails on data taken late. The chip enable stays on the macro pin as well, and it is still held low
in ``shift``, so scan shift leaves every macro untouched although its gate is
open. The SRAMs have no reset, so their gates have no reset term.

Register groups that load in few cycles are gated by their load condition,
which then becomes the gate enable, and their flip-flops lose the feedback
multiplexer that held them. A gate whose registers have a synchronous reset
has the core reset in its enable, so that the reset always sees a clock edge.
Registers without a reset behind a gate hold data whose valid bits are reset
elsewhere, as before. The groups are chosen from the workload's activity
(hold share, the share of cycles in which no bit of the group changes):

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - registers
     - flip-flops
     - gates
     - enable of each gate
   * - ``u_reconstruct`` prediction buffer
     - 1,280
     - 16
     - response written into that entry
   * - ``u_reconstruct`` reconstructed word, port samples, parked Cb
     - 224
     - 3
     - stage valid of the word, ``recon_valid``, a parked Cb beat
   * - ``u_residual`` arrival queue
     - 384
     - 3
     - beat pushed into that entry
   * - ``u_transform`` first half, mirror and first slot of the output
     - 640
     - 10
     - value stored into that slot
   * - ``u_registers`` rate table (``axi_clk``)
     - 384
     - 32
     - accepted write to that entry

The transform's first-half and mirror stores are decoded a cycle ahead into
registers, because their plain decode is 10 to 16 cells deep, and its
first-slot gate also opens for words of an inverse pass that go straight out,
which land in a slot that is not read. The residual queue's head comes through
a multiplexer of its three entries, so the stage registers each difference
before taking its magnitude for the dropped energy, with the same latency.
Hold shares in the workload are 0.92 to 0.95 for the first four groups, and
the rate table is written only while the lane is disabled and idle. The trellis
engines' row registers (768 flip-flops, hold share 0.98) and the level FIFO of
the sequencer (264, 0.93) are not gated in this release, because the mutant
equivalence proofs of ``tq_trellis`` and ``tq_sequencer`` run on one ungated
clock. The trellis path costs are never gated, since they form the loop.

Physical design
===============

Outline
-------

The core is a rectangle of 1.4:1, sized so that the standard cells from the
first synthesis plus the ten macros fill 54% of it. The macros cover
7,373 um2:

===================  =====  =============  ==========
macro                count  size (um)      area (um2)
===================  =====  =============  ==========
``fakeram_256x128``  2      16.72 x 84.00  2,808.96
``fakeram_256x64``   5      16.72 x 42.00  3,511.20
``fakeram7_256x32``  3      8.36 x 42.00   1,053.36
===================  =====  =============  ==========

With A the standard-cell area, the core area is ``(A + 7,373) / 0.54``, its
width ``sqrt(1.4 * area)`` and its height ``sqrt(area / 1.4)``. An
estimate of about 7,000 um2 for 50,000 cells (0.14 um2 a cell) gives a core of
about 193 x 138 um. The west macro column needs 126 um of height, so the
outline stays feasible while A is at least about 4,630 um2 (a core height of
126 um at 54%). The outline is fixed from the first synthesis in the run
records.

The RTL is frozen with the outline below, derived by the floorplan script
from the synthesis of the frozen RTL at 2 transform columns: 16,201.7 um2 of
standard cells and 7,373.5 um2 of macros at 54.00% (run 08). The core lies
2.16 um inside the die on every side, which leaves room for the pins. The
freeze of run 07 was declared before the column count was set, at a die of
265.518 x 189.810 um, which the two-column lane would have filled to about
45%. It was declared again with this outline once the two-column synthesis was
recorded, and the die area of run 07 (50,398 um2) stays a ceiling. The
floorplan keeps this core size from then on, because synthesis varies by a few
cells from run to run (a later synthesis of the same logic fills it to 54.01%).
Later RTL changes need a reason from a report, a review or a failing test, and
keep this outline.

=====  =====================  ==========
item   size (um)              ratio
=====  =====================  ==========
die    252.342 x 180.360      1.399:1
core   248.022 x 176.040      1.409:1
=====  =====================  ==========

Macro placement
---------------

In the kit's views every macro has its pins on its west edge in R0, so a macro
whose pins face east is mirrored about the y axis (MY). Data flows from west
to east, with prediction and reconstruction along the north edge and the
configuration in the south-east.

=========================  ==========================================================  ===========
instance                   place                                                       orientation
=========================  ==========================================================  ===========
``u_residual_bank0``       west column, upper, flush with the west edge                MY
``u_transpose0``           west column, lower, flush with the west edge                MY
``u_residual_bank1``       facing bank 0 across a 12 um channel                        R0
``u_transpose1``           facing transpose 0 across the same channel                  R0
``u_coefficient_cb``       spine east of the transform array                           R0
``u_coefficient_cr``       spine, 2.16 um below the Cb buffer                          R0
``u_decision_cb``          back to back with ``u_coefficient_cb``                      MY
``u_decision_cr``          back to back with ``u_coefficient_cr``                      MY
``u_coefficient_joint``    second, shorter column further east, centred in height      R0
``u_decision_joint``       back to back with ``u_coefficient_joint``                   MY
=========================  ==========================================================  ===========

The west column stacks 84 um of residual bank over 42 um of transpose buffer,
126 of the 138 um of the estimated core height. Its pins face into the 12 um
channel, which holds the buffer multiplexers and the residual stage, so the
column is 45.4 um wide. Its obstructions cover M1 to M4, and the residual pins
reach the channel on M6 over bank 0. The transform array lies east of the
column, with the reconstruction and the predictor port registers in a band
along the north edge above it.

The spine holds the Cb and Cr coefficient buffers with their pins facing west
to the array and their decision buffers back to back with them, pins facing
east to the engines. It is 25.1 um wide and 86.16 um tall, centred with at
least 20 um clear above and below so that M1 to M4 can route round its ends.
The Cb pair stands 2.16 um above the Cr pair, because the read data pins lie
on the bottom edge of each macro and the router needs room to reach them clear
of the Cr macros' M4 obstructions (run 07 left two M4 spacing markers there). A spine of all
three pairs would need 126 um plus its gaps, the whole height, and would wall
off M1 to M4. The joint pair stands in the same orientation 42 um tall further
east, with 48 um clear at each end. Each trellis engine and its quantizer lane
lie east of their decision buffer. The levels port is on the east edge, and
the register block sits in the south-east under the AXI4-Lite pins.

Pins
----

Pins on the west and east edges are on a horizontal layer and pins on the
north and south edges on a vertical layer, all within M1 to M7. The spacing
column is the edge length of the estimated core divided by the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 60 10 20

   * - edge
     - ports
     - pins
     - spacing
   * - west
     - ``res_*``
     - 163
     - 0.85 um
   * - north
     - ``pred_*``
     - 172
     - 1.12 um
   * - east
     - ``level_*``
     - 100
     - 1.38 um
   * - south
     - ``s_axi_*``, with ``clk``, ``rst_n``, ``axi_phase`` and ``scan_*`` near
       the centre
     - 143
     - 1.35 um

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1
and M2 rails along the cell rows, M5 and M6 straps, sparse M7 straps and an M8
and M9 mesh, with the block's supply pins on M9. The macros' supply pins are on
M4 and join the M5 straps through a grid over each macro. Static IR drop must
stay within 3% per rail, 18.9 mV at the slow corner's 0.63 V. The macros are
counted at 1.6, 1.0 and 0.6 mW per 256x128, 256x64 and 256x32 macro, 10.0 mW
(about 16 mA) in all, and the cells at the workload's activity.

Cell flavours
-------------

Synthesis and every repair up to the ECO route map to LVT and SLVT cells,
with SLVT at most 28% of the cells, and the flip-flops, clock gates and clock
buffers are LVT. After the ECO route, cells with setup slack to spare at the slow
corner are moved one flavour slower (SLVT to LVT, LVT to RVT), keeping the
repairs' 10 ps setup margin. Flip-flops, clock gates, hold cells and the clock
tree keep their flavour. So do cells that load a net on a hold path with less
than 15 ps of slack at the fast corner in either mode, because a slower cell's
smaller input load speeds up its driver. The kit's flavours of a cell differ
only in their implant layers, so the swaps leave every wire in place.

Clock structure
---------------

One clock tree is built from ``clk``, whose pin is on the south edge near the
centre. The ``axi_clk`` gate stands near the register block, and its output
drives that domain's branch. Port budgets count from the mean clock arrival at
the port registers, so those registers are kept on balanced branches.

The SRAM inputs need 50 ps of hold at every corner. Each SRAM clock pin is
therefore driven by its own clock gate, placed beside the pin and hung on the
tree after it is built, on the ungated tree net whose measured arrival at the
pin, through the gate, lies nearest 50 ps ahead of the mean register arrival
at the fast corner, where hold binds. A register's own clock-to-output (about 30 ps at the
fast corner) then covers the 8 ps uncertainty and the derates, where otherwise
each of the 772 SRAM inputs would need several hold cells. The lead is about
1.8 times larger at the slow corner (55 to 100 ps), which the registered reads
gain and the input paths must afford. The gate carries the pin's load and
the wire to it, which put a pin chosen by its driver's arrival alone 6 to 118
ps late at the fast corner. The gate's enable comes from registers clocked
later than the gate by the lead and the gate's delay, so its hold check has
that much margin and its setup check loses as much of the period.

The gates of register groups stand among their registers, and the tree
builder balances the branches behind them with the ungated ones.

Margins
-------

The budgets below are derived at the slow corner from the 889 ps period, the
27 ps setup uncertainty and the 5% OCV derate on the late path. The SS LVT scan
flip-flop has a clock-to-output of about 70 ps and a setup of about 25 ps at
the loads expected here. The SRAM figures are estimates, because the macros
have only a typical view, and they carry a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - path
     - lane's budget
     - derivation
   * - trellis add-compare-select loop
     - about 727 ps of logic
     - (889 - 27 - 25) / 1.05 - 70. An add, a three-way compare and a select
       at 16 bits are estimated at 400 to 550 ps in LVT. SLVT goes to the
       engines first, and each engine is placed compactly beside its decision
       buffer.
   * - predictor port, each direction
     - 284 ps
     - 35% of 889 ps is 311 ps, less 27 ps. About 60 to 110 ps are needed with
       the port registers within about 20 um of their pins.
   * - residual port
     - 462 ps
     - 889 - 400 - 27
   * - levels port
     - 506 ps
     - 889 - 356 - 27
   * - AXI4-Lite
     - 862 ps
     - half of 1,778 ps, less 27 ps
   * - SRAM read to register
     - about 610 ps after the read
     - (889 + 55 - 27 - 25) / 1.05 - 240, with the 218 ps read taken as
       240 ps and the SRAM clock at least 55 ps early at the slow corner.
   * - register to SRAM input
     - about 680 ps
     - (889 - 100 - 50 - 27) / 1.05 for clock-to-output and wire, with the
       SRAM clock up to 100 ps early at the slow corner and 50 ps of SRAM
       setup.
   * - register to a clock gate's enable
     - about 585 ps
     - (889 - 79 - 94 - 27) / 1.05 - 70 at a register group's gate. An SRAM
       gate's clock leads by the SRAM lead and the gate's delay, so its
       enables come straight from registers.

The trellis loop and the predictor port carry no timing exception. Every other
unit is pipelined until its placed slack at the slow corner is within 5% of
the period. A flow script reports the loop's worst slack at both corners from
the signed-off database.

Change history
==============

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - version
     - commit
     - change
   * - 1.0
     - d83446c
     - First release: the lane at two transform columns on the frozen outline
       of 252.342 x 180.360 um, built to GDS by ``make signoff`` from a clean
       checkout (run 14), with its hand-off views. Its sign-off ended in
       SIGNOFF OPEN, so the release is not signed off: the rtl check fails on
       every netlist from global placement on, for want of a net name that
       buffer removal dropped (found in run 15), and passes on the floorplan
       netlist.
   * - 1.1
     - 5ccbc79
     - The final stage gives back the net names of the synthesis netlist
       that buffer removal dropped, and sign-off's rtl check passes on the
       final netlist. The layout, the cells and the wires are release 1.0's.
       Built by ``make signoff`` from a clean checkout (run 15), whose
       sign-off ended in SIGNOFF PASS.
   * - 1.2
     - 77ee739
     - Power and area recovery with the same function, outline and limits.
       Every SRAM clock and five register groups are gated (Clock gating),
       the scan chains are ordered again on the built clock tree, and after
       the ECO route cells with setup slack to spare move to slower flavours,
       RVT among them (Cell flavours). The routes run under jemalloc, the ECO
       route joins the wires that the detailed route leaves cut over a pin of
       their own net, and the final stage leaves a port's name to its port.
       Built from a clean checkout (run 18), whose sign-off failed on the
       fault builds of the project's own checks alone. Built again from a
       clean checkout with the same layout (run 20), whose sign-off ended in
       SIGNOFF PASS.
