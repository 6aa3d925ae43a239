=====================
Bromyard-TQ interface
=====================

The lane has four interfaces. Residuals enter on the west edge, prediction and
reconstructed samples cross the north edge, levels leave on the east edge, and
the AXI4-Lite slave with the control registers is on the south edge. Every port
except the AXI4-Lite channels is on ``clk``. Every input drives only a
register and every output comes straight from a register.

Ports
=====

The budget is the part of the period used outside the lane, counted from the
mean clock arrival at the port registers. In the ``shift`` mode every port has
2.0 ns.

=====================  =====  ===  =======  ======  =================================================
port                   width  dir  clock    budget  meaning
=====================  =====  ===  =======  ======  =================================================
``clk``                1      in   none     none    core clock, 1.125 GHz
``rst_n``              1      in   clk      400 ps  core reset, synchronous, active low
``axi_phase``          1      in   clk      400 ps  high in the cycle before each rising edge of
                                                    ``axi_clk``
``scan_enable``        1      in   clk      400 ps  scan shift, and test enable of every clock gate
``scan_in``            16     in   clk      2.0 ns  scan chain inputs
``scan_out``           16     out  clk      2.0 ns  scan chain outputs
``res_valid``          1      in   clk      400 ps  residual beat offered
``res_ready``          1      out  clk      400 ps  lane can take a residual beat
``res_first``          1      in   clk      400 ps  first beat of a leaf
``res_data``           128    in   clk      400 ps  four Cb and four Cr residual samples
``res_desc``           32     in   clk      400 ps  leaf descriptor, valid with ``res_first``
``pred_req``           1      out  clk      578 ps  request for one prediction beat
``pred_first``         1      out  clk      578 ps  first request of a leaf
``pred_leaf``          8      out  clk      578 ps  leaf number, with every request
``pred_valid``         1      in   clk      578 ps  prediction beat, answering the oldest request
``pred_samples``       80     in   clk      578 ps  four Cb and four Cr prediction samples
``pred_recon_valid``   1      out  clk      578 ps  reconstructed beat sent
``pred_recon``         80     out  clk      578 ps  four Cb and four Cr reconstructed samples
``level_valid``        1      out  clk      356 ps  level beat offered
``level_ready``        1      in   clk      356 ps  sink can take a level beat
``level_first``        1      out  clk      356 ps  first beat of a leaf
``level_last``         1      out  clk      356 ps  last beat of a leaf
``level_data``         64     out  clk      356 ps  four levels
``level_mode_cost``    32     out  clk      356 ps  leaf number, mode and cost, valid with
                                                    ``level_first``
``s_axi_aresetn``      1      in   axi_clk  889 ps  AXI4-Lite reset, synchronous, active low
``s_axi_awvalid``      1      in   axi_clk  889 ps  write address valid
``s_axi_awready``      1      out  axi_clk  889 ps  write address ready
``s_axi_awaddr``       12     in   axi_clk  889 ps  write address
``s_axi_wvalid``       1      in   axi_clk  889 ps  write data valid
``s_axi_wready``       1      out  axi_clk  889 ps  write data ready
``s_axi_wdata``        32     in   axi_clk  889 ps  write data
``s_axi_wstrb``        4      in   axi_clk  889 ps  ignored, every write is a whole word
``s_axi_bvalid``       1      out  axi_clk  889 ps  write response valid
``s_axi_bready``       1      in   axi_clk  889 ps  write response ready
``s_axi_bresp``        2      out  axi_clk  889 ps  OKAY or SLVERR
``s_axi_arvalid``      1      in   axi_clk  889 ps  read address valid
``s_axi_arready``      1      out  axi_clk  889 ps  read address ready
``s_axi_araddr``       12     in   axi_clk  889 ps  read address
``s_axi_rvalid``       1      out  axi_clk  889 ps  read data valid
``s_axi_rready``       1      in   axi_clk  889 ps  read data ready
``s_axi_rdata``        32     out  axi_clk  889 ps  read data
``s_axi_rresp``        2      out  axi_clk  889 ps  OKAY or SLVERR
=====================  =====  ===  =======  ======  =================================================

``axi_clk`` is made inside the lane from ``clk`` and ``axi_phase``, and its
rising edges fall on every other rising edge of ``clk``. A port on ``axi_clk``
is therefore sampled only on those edges.

Residual port
=============

A beat is taken at a rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both 1. Once ``res_valid`` is 1, the source holds it and the
beat (``res_data``, ``res_first``, ``res_desc``) until the beat is taken.
``res_ready`` does not depend on ``res_valid``.

A leaf of W x H samples is sent as W*H/4 beats in leaf raster order (row 0 left
to right, then row 1 and so on), and only its first beat carries
``res_first``. A beat holds the samples at x0 to x0 + 3 of one row as signed
16-bit values, which must lie in [-1023, 1023]. Any other sequence of beats is
outside the protocol.

==================  ==================================
bits                ``res_data``
==================  ==================================
[16i+15:16i]        Cb sample at x0 + i (i = 0 to 3)
[64+16i+15:64+16i]  Cr sample at x0 + i
==================  ==================================

==================  ==================================
bits                ``res_desc``
==================  ==================================
[1:0]               log2(W) - 2
[3:2]               log2(H) - 2
[15:8]              leaf number
others              reserved, ignored
==================  ==================================

The lane takes a leaf's first beat only when, at the ``clk`` edge before, it
was enabled, its transform array had finished every pass of the previous leaf,
and the other residual bank was free. Once the first beat is taken, the leaf is
taken whole, but at the rate of the transform array's first row pass, so
``res_ready`` can be 0 between the beats of a leaf. With two transform columns
it is 0 in about every other cycle of the leaf. With four it is 0 for two
cycles after the third beat and then stays high until the last beat.

Predictor port
==============

In every cycle in which ``pred_req`` is 1 the lane requests one prediction
beat. A leaf's W*H/4 requests ask for its beats in leaf raster order. The first
carries ``pred_first``, and every request carries the leaf number from
``res_desc`` on ``pred_leaf``. All requests of a leaf are made before any
request of the next leaf, and the lane makes no request in the eight cycles
after a core reset ends.

The predictor answers every request that it samples with exactly one beat on
``pred_valid`` and ``pred_samples``, in request order. A request sampled at
edge e is answered by a beat sampled at one of the edges e + 1 to e + 8. A
response is taken in the cycle it is offered, with no backpressure. When the
predictor sees ``pred_first``, it discards any state of older leaves and
answers from the first beat of the named leaf.

The lane sends each leaf's W*H/4 reconstructed beats in leaf raster order, one
in each cycle in which ``pred_recon_valid`` is 1, with no backpressure. Gaps
between beats can occur. A leaf's reconstructed beats all follow its first
request and come before the next leaf's first request, so each belongs to the
leaf of the latest ``pred_first``.

==================  ============================================
bits                ``pred_samples`` and ``pred_recon``
==================  ============================================
[10i+9:10i]         Cb sample at x0 + i (i = 0 to 3), unsigned
[40+10i+9:40+10i]   Cr sample at x0 + i, unsigned
==================  ============================================

Every response may arrive at the 8-cycle bound, across back-to-back leaves,
without stalling the lane. A request and its response pass a port register
each way, so a response at the bound holds a buffer entry for ten cycles. The
buffer has 16 beats, the lane requests only while it has room for every
response outstanding, and the final inverse pass starts only when the buffer
holds ``min(16, W*H/4)`` beats or all that remain. A response later than eight
cycles is outside the protocol.

Levels port
===========

A beat is taken at a rising edge at which ``level_valid`` and ``level_ready``
are both 1. Once ``level_valid`` is 1 the lane holds it and the beat until the
beat is taken, unless a core reset intervenes. ``level_ready`` may change in
any cycle.

A beat holds four signed 16-bit levels k, the values at x to x + 3 of one row
of a transform block, value j in bits [16j+15:16j]. Transform blocks come in
their raster order within the leaf. For the separate choice each block's Cb
beats come before its Cr beats. Within one component of a block the rows go
from top to bottom and each row from left to right. A leaf has W*H/2 beats when
the separate choice wins and W*H/4 when the joint choice wins. Leaves come in
the order in which they were accepted.

``level_first`` marks the first beat and ``level_last`` the last beat of a
leaf. ``level_mode_cost`` is valid with ``level_first``:

==================  ============================================
bits                ``level_mode_cost``
==================  ============================================
[31:24]             leaf number
[23]                1 when the joint choice won
[22:0]              the winning cost, saturated at 2^23 - 1
==================  ============================================

AXI4-Lite slave
===============

The slave follows AXI4-Lite on ``axi_clk`` with 12-bit addresses and 32-bit
data, and has no PROT signals. ``s_axi_wstrb`` and address bits [1:0] are
ignored. It handles one write and one read at a time. It takes the write
address and the write data independently, carries out the write in the cycle
after it holds both, and takes no further address or data until the master has
taken the write response. A read is taken on its address and answered in a
later cycle, and no further read address is taken until the master has taken
the read data. A response is OKAY (0b00) or SLVERR
(0b10). Reads and writes proceed independently. A master must not rely on a
particular number of cycles between a request and its response.

Registers
=========

The registers are read and written on ``axi_clk``. Bits not listed read as 0 and ignore writes.

=====================  ============  =======  ====================================================
address                name          access   fields and reset values
=====================  ============  =======  ====================================================
0x000                  CONTROL       RW       [0] enable (0), [1] joint_sign_negative (0),
                                              [2] max_tb_16 (0)
0x004                  QP            RW       [5:0] qp (32)
0x008                  LAMBDA        RW       [15:0] lambda (576)   
0x00C                  ENERGY_SCALE  RW       [15:0] energy_scale (161)
0x010                  STATUS        RO, W1C  [0] idle, [1] accepting, [2] phase_error (W1C),
                                              [3] table_writable
0x014                  LEAF_COUNT    RO       [31:0] completed leaves (0)
0x018                  JOINT_COUNT   RO       [31:0] completed leaves won by the joint choice (0)
0x100 + 4*(8*pc + m)   RATE[pc][m]   RW       [11:0] rate of level m at position class pc
=====================  ============  =======  ====================================================

``joint_sign_negative`` selects s = -1 and ``max_tb_16`` a maximum transform
size of 16, and otherwise s = +1 and 32. A write to QP stores the written
value, or 51 when the 32-bit value is above 51. The counters wrap at 2^32, count a leaf
when it completes (its last level beat taken and its last reconstructed beat
sent), and are cleared by a core reset.

The STATUS bits are defined as follows:

* ``idle`` is 1 when no accepted leaf is unfinished and the level and
  reconstructed streams have ended. It falls at the second ``clk`` edge after
  the edge that takes a leaf's first beat. It is 0 during a core reset and 1
  from the first cycle after it.
* ``accepting`` is ``enable`` while the core is out of reset.
* ``phase_error`` is set when ``axi_phase`` has the same value in two
  consecutive ``clk`` cycles. It stays set until a write of 1 to the bit or a
  core reset.
* ``table_writable`` is 1 when ``enable`` is 0 and ``idle`` is 1.

A write to STATUS is answered OKAY and clears ``phase_error`` when bit 2 is 1.
Writes to LEAF_COUNT and JOINT_COUNT, and any access to an unmapped address,
get SLVERR with read data 0 and change nothing. Reads of RATE always get OKAY.
A RATE write gets OKAY only while ``table_writable`` is 1, and otherwise SLVERR
with the entry unchanged. Rates are in 1/32 bit. The table has no reset, so
software must load every entry before it first sets ``enable``. The testbench
and the workload use these values:

====  ====  ====  ====  ====  ====  ====  ====  ====
pc    m 0   m 1   m 2   m 3   m 4   m 5   m 6   m 7
====  ====  ====  ====  ====  ====  ====  ====  ====
0     40    100   150   185   215   245   270   295
1     30    115   165   200   230   260   285   310
2     20    130   180   215   245   275   300   325
3     12    145   195   230   260   290   315   340
====  ====  ====  ====  ====  ====  ====  ====  ====

Requests that meet
==================

Rate-table writes
-----------------

The rate table is read by every leaf in flight, so a write is taken only while
no leaf is in the lane.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - state when the write is taken
     - outcome
   * - leaves in flight, enabled or not
     - SLVERR, table unchanged. The leaves finish with the table they started
       with.
   * - enable cleared, accepted leaves still draining
     - SLVERR until ``idle`` rises, then OKAY.
   * - disabled and idle
     - OKAY. The new entry is used by every leaf accepted after ``enable`` is
       set again.
   * - enabled and idle
     - SLVERR, table unchanged.
   * - during a core reset
     - SLVERR, table unchanged.

No leaf can slip in between a disabling write and a table write. A first beat
is taken at most one ``clk`` cycle after the edge at which ``enable`` clears,
and ``idle`` falls two ``clk`` edges later. The disabling write's response is
taken at least two ``clk`` cycles after that edge, and the table write is
checked against ``table_writable`` at least two ``axi_clk`` cycles after the
response, so the check sees the leaf.

Configuration writes against a first beat
-----------------------------------------

A leaf latches CONTROL, QP, LAMBDA and ENERGY_SCALE as they stand at the
``clk`` edge that takes its first beat. A write is visible to a leaf whose
first beat is taken at least one ``clk`` cycle after the write response
handshake. A leaf whose first beat is taken at or before the edge that takes
the write latches the old value. Between the two the order is free. A leaf
whose first beat is taken at the ``clk`` edge after the one at which
``enable`` clears latches the configuration as it then stands. Clearing
``enable`` never cuts a leaf short. A leaf whose first beat has been taken is
taken whole and finishes with its latched configuration.

Other cases
-----------

* When a read and a write of one register fall in the same ``axi_clk`` cycle,
  the order is free, and the read returns the old or the new value.
* When a write of 1 to ``phase_error`` falls in a cycle in which a new slip is
  detected, the bit stays set.
* When a counter or STATUS is read within one ``clk`` cycle of the edge at
  which a leaf starts or completes, the order is free.
* The level and reconstructed streams of one leaf are independent, and either
  can end first. The leaf completes when both have ended.

Resets
======

Both resets are synchronous. The AXI4-Lite slave takes ``s_axi_aresetn``
directly, and its reset edge is the first ``axi_clk`` edge at which the input
is 0. The core registers ``rst_n`` once at its pin, because the reset's tree
spans the block and would not fit behind the pin's input delay. Its reset edge
is therefore the second ``clk`` edge at which ``rst_n`` is 0, and the core
leaves reset at the second edge at which ``rst_n`` is 1 again. The lane's valid
and ready outputs come from registers, so until the reset edge they still show
the state before the reset, and a handshake can complete at the reset edge.
From the reset edge until the domain leaves reset every valid and ready output
of the domain is 0, and the domain's inputs are ignored. The first cycle after
a reset is the cycle in which the domain has just left reset.

Core reset alone
----------------

``rst_n`` must be low at two ``clk`` edges at least. Every leaf accepted and
unfinished is lost, which can be two leaves, and the leaf counters and
``phase_error`` are cleared. The configuration, the rate table and the
AXI4-Lite slave carry on.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - port
     - at the reset edge
     - after the reset ends
   * - residual
     - A beat offered while ``res_ready`` was 1 is taken and discarded.
     - Beats are discarded until one carries ``res_first``, which starts a
       leaf in bank 0. Between leaves ``res_ready`` is 1 only when a first
       beat could be taken, so while the lane is disabled these beats wait.
   * - levels
     - A beat offered while ``level_ready`` is 1 is taken and counts as
       delivered. The leaf's stream ends there without ``level_last``.
     - The next leaf begins with ``level_first``.
   * - prediction
     - A request presented in the cycle before the edge is made, and its
       response is discarded when it arrives.
     - No request for eight cycles, and every response with no request
       outstanding is discarded. The next leaf's first request carries
       ``pred_first``.
   * - reconstructed
     - A beat presented in the cycle before the edge is sent. The leaf's
       stream ends there.
     - The next leaf's beats follow its first request as usual.

A transfer offered in the first cycle after the core reset is handled normally.
``res_ready`` is 1 in that cycle when the lane is enabled, so a beat offered in
the first cycle is taken at its end, as an ordinary transfer, and is discarded
unless it carries ``res_first``. A prediction response in the first cycle has
no request outstanding and is discarded. ``level_valid`` stays 0 until a new
leaf has levels.

AXI4-Lite reset alone
---------------------

``s_axi_aresetn`` is sampled only at ``axi_clk`` edges, so it must be low at
one ``axi_clk`` edge at least. At the edge that first samples it, a handshake
on any channel completes on the bus but has no further effect. A write taken
there leaves its register at the reset value and gets no response, and a read
taken there gets no data. A response taken there is delivered. The
configuration returns to its reset values at that edge, ``enable`` among
them. The rate table has no reset and keeps its contents. A write whose
address and data were both taken before that edge has been carried out by it,
so a RATE entry keeps the new value while the other registers return to their
reset values, and its response is lost. A write of which only the address or
only the data was taken is dropped.

The core carries on. A leaf whose first beat is taken at the edge that first
samples the reset latches the old configuration. A first beat can still be
taken at the next ``clk`` edge, and that leaf latches the reset configuration.
From the edge after it no leaf is accepted until ``enable`` is set again.
Accepted leaves finish with their latched configuration and the unchanged rate
table. The leaf counters keep counting.

In the first ``axi_clk`` cycle after the reset ends ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are 1, so a request offered in that
cycle is taken at its end and completes normally.

When both resets are asserted together, both sets of rules apply.

Clock phase
===========

The clock controller drives ``axi_phase`` high in every other ``clk`` cycle,
in the cycle before each rising edge of the master's AXI4-Lite clock, from
power-up on and during either reset too. The lane compares ``axi_phase`` in
every ``clk`` cycle with its value in the cycle before and sets ``phase_error``
when they are equal. The first two cycles compared are the last cycle of a
core reset and the first cycle after it. The bit can be set from the third
cycle after the reset ends, so it is defined from the first core reset on.

A phase that is high twice in a row gives an ``axi_clk`` cycle of 889 ps, which
the constraints do not cover, so the state of the AXI4-Lite slave, the
configuration and the rate table after it is not guaranteed. ``phase_error``,
which runs on ``clk``, is set. A phase that is low twice gives a cycle of
2,667 ps, which the lane tolerates, but its ``axi_clk`` then no longer matches a
master clock that kept its period. Software that finds ``phase_error`` set
resets the AXI4-Lite domain and writes the configuration again.

Integration notes
=================

* ``axi_phase`` must alternate from power-up, also while either reset is
  asserted. The lane's ``axi_clk`` gate has no reset term and relies on it for
  the clock edges that the synchronous AXI4-Lite reset needs.
* The AXI4-Lite master's clock is ``clk`` divided by two and rises with the
  lane's ``axi_clk``. ``rst_n`` comes from a register on ``clk`` and
  ``s_axi_aresetn`` from a register on the master's AXI4-Lite clock.
* The predictor must answer every request in order within eight cycles and
  take every reconstructed beat. On ``pred_first`` it must discard older
  leaves and start the named leaf at its first beat, because after a core reset
  of the lane the next request may belong to a leaf other than the one it was
  serving.
* After a core reset of the lane, the level sink must discard a leaf that ended
  without ``level_last`` once it sees ``level_first``, and the residual source
  should restart at a leaf boundary, because beats before the next
  ``res_first`` are discarded.
* The static IR drop of the lane is at most 3% per rail, measured from its M9
  supply pins. In a hierarchy the drop of the parent's grid to those pins adds
  to the lane's own, so the chip's budget is shared out between the levels and
  the parent must hold its drop at the lane's pins within its share.
* Port budgets count from the mean clock arrival at the lane's port registers,
  so the parent balances its clock against the insertion delay in the lane's
  Liberty model.
* The SRAM timing rests on typical-only macro models, so its figures are
  estimates.
