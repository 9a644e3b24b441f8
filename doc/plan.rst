Ulva-FEC block plan
===================

Ulva-FEC (``ulva_fec``) is a flat hard block on ASAP7 that decodes NR base graph 2 LDPC code
blocks up to lifting size 128 and polar codes up to 1,024 bits. One array of 32 lanes does the
arithmetic for both codes, with a flooding schedule of two phases per LDPC iteration and an L
sweep and an R sweep per polar iteration. The core runs on ``clk`` at 909 ps (1.1 GHz at SS,
0.63 V, 100 C); the APB register file runs on ``pclk`` at 10 ns, asynchronous to the core.
Revision A0 is the base tapeout with spare cells; B1 is a metal-only change on the A0 database.

The ports, registers and transfer formats are specified in the interface specification of this
repository. This plan holds the algorithm, the data layout and the implementation.

Data flow
---------

A job is a 64-bit descriptor on the job port, followed for polar by 16 frozen-mask beats. Its
channel LLRs arrive on the LLR port, 32 LLRs of 6 bits per beat, in natural order. We keep two
channel buffers (A and B) as a ping-pong pair:

- The LLR input writer clamps each LLR to +-31 and writes one beat per cycle into the free
  buffer, in natural order, so it never stalls inside a block. A polar job's frozen mask is
  written into the same buffer, in cycles without an LLR write.
- When a buffer holds a complete block, the decoder engine takes it. Every block opens with an
  init pass, then iterates, then unloads its hard decisions to the output packer.
- The output packer sends the information bits in 64-bit beats followed by one status beat.
- The buffer is released after the unload, and the writer may then fill it again.

Blocks leave in the order their descriptors arrived.

LDPC decoding
-------------

Code and sizes
~~~~~~~~~~~~~~

The code is NR base graph 2 (TS 38.212, Table 5.3.2-3) with lifting size Zc from the NR sets,
Zc <= 128, and m used rows, 4 <= m <= 42. The used columns are the ten information columns 0 to
9 and the m parity columns 10 to 9+m, so a block carries N = (10+m) x Zc LLRs, the punctured
columns 0 and 1 included (the source sends them, normally as 0). A block takes ceil(N/32) beats;
at Zc = 128 and m = 42 that is 208 beats. Only the edges of rows 0 to m-1 are used. The shift of
an edge is its table value for the set of Zc, taken modulo Zc.

Number formats
~~~~~~~~~~~~~~

- Channel LLRs and v2c messages are 6-bit two's complement, clamped to -31..+31.
- A check row's compressed state is 24 bits per lane: min1 (5 bits), min2 (5 bits), index of
  min1 (4 bits) and the signs of up to ten v2c messages (10 bits, bit p for the row's edge p).
- c2v is sign and magnitude, 1+5 bits. Its magnitude is (3 x m) >> 2, with m = min2 for the
  edge at the index and min1 for the others, so it is at most 23. Its sign is the XOR of the
  row's signs without the edge's own.
- A column sum (channel LLR plus every c2v of the column) is accumulated in 11 bits and
  saturated to -127..+127 when it is written as the 8-bit total.
- The hard decision of a value is 1 when it is negative.

Iteration
~~~~~~~~~

Phase 1 (check update) walks the rows. For each edge of row r at column c, each lane forms
v2c = clamp(total - c2v_old) and folds it into a running min-sum: a magnitude below min1 moves
min1 to min2 and takes the index, a magnitude below min2 only replaces min2 (ties keep the
earlier value). The first edge of a row word starts from min1 = its magnitude, min2 = 31 and
all signs 0. Phase 1 also XORs the hard decisions of the totals into the row syndrome.

Phase 2 (variable update) walks the columns. For each edge it rebuilds c2v from the row's
state and accumulates it onto the channel LLR. After the column's last edge the total is
written.

The block runs as follows, with t counting completed iterations:

1. Init pass: every total is set to its channel LLR, and no check state is read.
2. Phase 1 with c2v_old = 0 when t = 0, else rebuilt from the stored state.
3. If the syndrome of that phase 1 is zero and early stopping is enabled, the block stops as
   converged. Otherwise, if t equals the cap, the block stops at the cap, converged only if the
   syndrome was zero.
4. Phase 2, then t = t + 1, and back to step 2.

So a clean block stops after no iteration, cap 0 gives the channel's hard decisions, and the
last phase 1 before a stop at the cap is the syndrome check that the status beat reports. The
cap is the smaller of the descriptor's cap and the register file's iteration limit.

Interleaved layout and addressing
---------------------------------

A lifted column of Zc values is stored as k words of L lanes, with k the smallest of 1, 2, 3
and 4 for which L = Zc/k is an integer of at most 32. Value v of a column sits in word v mod k,
lane v div k. Zc up to 32 uses k = 1, 36 to 64 use k = 2, 72 and 96 use k = 3, and 80, 88,
104, 112, 120 and 128 use k = 4. Lanes L to 31 are idle and masked.

For an edge with shift s = q x k + r:

- Phase 1, check word w reads total word (w + r) mod k of column c, and the forward network
  gives check lane l the value of total lane (l + q + carry) mod L, where carry is 1 when
  w + r >= k.
- Phase 2, variable word w reads state word (w - r) mod k of row r, and the reverse network
  gives variable lane l the c2v of check lane (l - q - borrow) mod L, where borrow is 1 when
  w < r.

Each cycle therefore reads exactly one word of the totals or of the state, which is the
conflict-free property of the partly parallel decoder in "Joint graph-decoder design of IRA
codes on scalable architectures" (Section 4), here taken from the quasi-cyclic structure.

Memory addresses (words):

=============  =================  ==============================
memory         LDPC address       contents
=============  =================  ==============================
channel half   beat number        32 LLRs, natural order
totals         4c + w             column c, word w (8 bits/lane)
state          4r + w             row r, word w (24 bits/lane)
=============  =================  ==============================

Bit mapping
~~~~~~~~~~~

The state word is sliced by field, not by lane, so that each state macro serves all 32 lanes
in both codes: state macro m holds bits 8m to 8m+7 of every lane's 24-bit state, with lane l
in bits 8l+7 to 8l of the macro word. The totals macro holds lane l's 8-bit total in bits
8l+7 to 8l. A polar message of lane l sits in bits 8l+5 to 8l of a state or totals word, with
bits 8l+7 and 8l+6 at 0. A channel half's 192-bit word is its three 256x64 macros side by
side (macro j holds bits 64j+63 to 64j), with LLR l in bits 6l+5 to 6l; a polar frozen-mask
beat goes into macro 0 alone.

Walk order and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Phase 1 walks row by row and, in a row, word by word, with each word's edges on consecutive
cycles in column order. Phase 2 walks column by column and word by word, with each word's
edges in row order. The init pass takes one cycle per column word. A phase therefore takes k
cycles per used edge, and each phase starts after the last write of the phase before it has
completed. At Zc = 128 with 42 rows (197 edges) a phase is 788 cycles plus the drain and the
refill of the address pipeline; the RTL takes 1,610 cycles an iteration (bench run
``workload``), against the specification's limit of 1,650.

Phase 1 reads a row word's state once, at its first edge, and writes the new state after its
last edge. Both use the same single-port state macros, so a two-entry write queue holds a write
until a cycle without a state read (row degree is 3 to 10). The queue is empty before phase 2
starts. The reference model walks every lifting size and row count and reports the queue's
greatest depth.

Phase 2 takes each column's channel values from a two-column de-interleave buffer, which is
filled from the channel half in natural order one word per cycle, ahead of the walk.

Polar decoding
--------------

Code
~~~~

N = 2^n with 5 <= n <= 10, and the encoder is x = u F^{(x)n} with F = [[1, 0], [1, 1]] and no bit
reversal, as in TS 38.212, Section 5.3.1. The descriptor carries n; the frozen mask marks the
frozen positions of u. The channel LLRs are the N values of x, natural order.

Factor graph and messages
~~~~~~~~~~~~~~~~~~~~~~~~~

The graph has columns 0 (u) to n (channel) and stages 0 to n-1, stage s joining column s to
column s+1 in pairs (i, j = i + 2^s) with bit s of i clear. L messages run toward column 0 and
R messages toward column n. All messages are 6-bit two's complement clamped to +-31, and
f(a, b) = sign(a) sign(b) min(|a|, |b|), with sign(0) = +1 (plain min-sum, no scale).

- L column n holds the channel LLRs. R column 0 is +31 for a frozen position and 0 otherwise.
- L stage s: L[s][i] = f(L[s+1][i], clamp(L[s+1][j] + R[s][j])), and
  L[s][j] = clamp(f(L[s+1][i], R[s][i]) + L[s+1][j]).
- R stage s: R[s+1][i] = f(R[s][i], clamp(L[s+1][j] + R[s][j])), and
  R[s+1][j] = clamp(f(L[s+1][i], R[s][i]) + R[s][j]).

Each lane works on its own node: it forms a = clamp(L + R) and b = f(L, R) of that node, sends
a to its pair's upper node and b to its lower node, and combines what it receives with its own
L (L stage) or R (R stage).

Iteration and stop rule
~~~~~~~~~~~~~~~~~~~~~~~

An iteration is an L sweep (stages n-1 down to 0) followed by an R sweep (stages 0 up to n-2;
R column n is never read). The first L sweep of a block takes every R of columns 1 to n-1 as 0.
The decision of u_i after an L sweep is the hard decision of L[0][i] + R[0][i], so a frozen bit
always decides 0. With t counting completed iterations:

1. L sweep, giving decisions d_t.
2. A counter of stable sweeps is cleared when t = 0 or d_t differs from d_(t-1), and is
   incremented otherwise.
3. If the counter has reached 2 and early stopping is enabled, the block stops as converged.
   Otherwise, if t equals the cap, the block stops at the cap, converged only if the counter is
   2 or more.
4. R sweep, then t = t + 1, and back to step 1.

Message placement
~~~~~~~~~~~~~~~~~

Node i is in word i div 32, lane i mod 32, so a column takes P = N/32 words. Memories, with
addresses in words:

==================  =================================  ==========================
values              home                               address
==================  =================================  ==========================
L column s, 1..n-1  state macro s mod 3                32 (s div 3) + word
R column s, 1..n-1  state macro (s+2) mod 3            128 + 32 (s div 3) + word
L column n          channel half                       word
R column 0          frozen mask in the channel half    224 + word div 2
decisions, even t   state macro 0                      224 + word
decisions, odd t    state macro 2                      96 + word
==================  =================================  ==========================

Each stage then reads two memories and writes a third, one access per macro per cycle. For
stages 0 to 4 the pair is inside a word and the networks carry the exchange: the forward
network rotates a by 2^s toward the upper node and the reverse network rotates b by 2^s toward
the lower node. For stages 5 and up the pair is in words x and x + 2^(s-5) of the same lane,
read on consecutive cycles.

Stage read order: stages 0 to 4 read words 0 to P-1 in order. A stage s >= 5 reads its pairs in
order of x, with bit s-5 of x clear, reading x and then x + 2^(s-5). Every word is written D
cycles after it is read, D being the pipeline depth of a polar stage.

Stage overlap at N = 1,024: a stage starts as soon as the one before has issued its last read,
plus a wait that the table below gives. The writes of its last D read positions (the tail)
would meet the next stage's first reads on the same single-port macro, so they go elsewhere:

- the tail of an L column to the totals macro, at address 16s + slot;
- the tail of an R column s <= n-2 to the free words of the channel half, at 32 + 16s + slot;
- the tail of R column n-1 to the totals macro, at 192 + slot, because L stage n-1 reads the
  channel half for L column n at the same time.

The slot is the read position minus (P - D). A stage that reads a column takes each tail word
from its tail slot. The wait before a stage is the smallest that keeps every read after its
word's write and keeps tail reads out of the cycles in which the previous stage still writes
tails. For D = 10 it is 3 cycles before L stage 8 and 3 before L stage 9 when it follows R
stage 8, and 0 elsewhere, which gives 614 cycles an iteration at N = 1,024; the reference model
computes the table for any D. The RTL's polar pipeline is D = 6 deep, for which every wait is 0.
The walk holds R stage 0 until D + 2 cycles after L stage 0's last read, so that the stop
decision is known before the R sweep starts; an iteration at N = 1,024 then takes 616 cycles
(bench run ``workload``). At N <= 512 a stage has too few words to keep its tail reads
clear of the tail writes, so each stage starts after the previous stage's last write and
every word goes to its home address.

L stage 0 writes no L column 0. It writes the decisions instead, alternating between two banks
so that the previous sweep's decisions can be read in the same cycles for the stop rule.

Pipeline
--------

Each phase is at most 10 cycles from SRAM address to write-back: address register at the
macro, SRAM read, capture register beside the macro, two forward network stages, v2c, running
min-sum update (one cycle, two 5-bit compares and a select, because at small Zc a row's edges
arrive on consecutive cycles), state register, write holding register. Phase 2 is the same
length through c2v, two reverse network stages, accumulate and write. No logic stage is planned
above 60% of the 909 ps period before placement.

Each network's first stage is a plain input register, and both rotations and the per-lane
select take the second, so the lane arithmetic before a network and the rotation never share
a cycle. The reverse network carries c2v in two's complement (forced to 0 in the init pass),
so the accumulator adds it without a conversion. Each lane keeps its own copy of the
network-stage controls on its group clock, because one register for all lanes was the worst
start point of the first placements.

Port registers
--------------

Every output is driven from a register beside its pin, and the four handshake outputs are then
gated by their domain's reset synchronizer. Inputs are registered beside their pins, except
where the A0 timing needs them in the same cycle: ``in_valid`` and ``in_last`` reach the
``in_ready`` register, ``job_valid`` and the descriptor's code reach the ``job_ready`` register,
``out_ready`` selects between the output register and its skid register, and the APB inputs
reach the register file. Each of these is a short path into one register, inside the port
budgets of the specification.

Clocks, resets and modes
------------------------

==========  ======  ===========  ===============================
clock       port    period       domain
==========  ======  ===========  ===============================
``clk``     clk     909 ps       core
``pclk``    pclk    10 ns        APB, asynchronous to ``clk``
==========  ======  ===========  ===============================

Modes are ``func`` and ``shift``; in ``shift`` both ``scan_en`` and ``test_mode`` are 1 and
both clocks run at 10 ns.

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted asynchronously and released
through a reset synchronizer per domain. Every other flop has a synchronous reset from its
domain's synchronizer, because ASAP7 scan flops have no asynchronous reset. ``test_mode``
bypasses the synchronizers in test.

- A core reset alone aborts the current blocks, empties the descriptor queue, drops
  ``in_ready``, ``job_ready`` and ``out_valid``, and keeps the APB registers.
- An APB reset alone resets the register file and leaves decoding running.
- ``in_ready``, ``job_ready``, ``out_valid`` and ``pready`` are gated after their port
  registers by the synchronizer output, whose assertion is asynchronous, so the edge on which a
  reset is asserted accepts nothing.

Crossings
~~~~~~~~~

- Configuration (pclk to clk): the register values are held in the pclk domain and qualified by
  a toggle that flips on every write to CONFIG and once when an APB reset ends. The core copies
  the values only when the synchronized toggle differs from its reference. The copy is reset
  with the APB side (through the APB reset synchronizer in clk) to the CONFIG reset values and
  is kept over a core reset, so it always matches CONFIG and is never loaded without the
  toggle. ``job_ready`` stays low in the first cycle after a core reset.
- Block done (clk to pclk): a toggle flips when a status beat is taken at the output port, and
  the block's converged, at-cap and error bits are held with it. The pclk side counts an edge
  of the synchronized toggle, samples the held bits, and returns its toggle value as an
  acknowledge through a synchronizer of its own; the next status beat waits for it, so no event
  is lost however short the blocks are. The core side of this crossing is reset by the APB
  reset (through a third synchronizer into clk), never by the core reset, because a core reset
  shorter than a pclk period would otherwise clear the toggle unseen. A core reset never moves
  the toggle, since a status beat needs ``out_valid``, which the reset clears, so the edge
  detector is not masked by it and a block whose status beat was taken before it is counted.
  The APB reset clears the toggle, gates the input of the pclk synchronizer and clears the
  reference. After the two ``pclk`` edges of any APB reset all three are zero, so a reset of
  one domain never reads as a finished block.
- Core reset level (clk to pclk): a register set by the core reset, through a two-flop
  synchronizer, read in STATUS bit 0.

Size and lane count
-------------------

The hand-off sheet of the specification estimates the block at about 50,000 cells. The first
synthesis of the full RTL at 32 lanes (flow run ``base``, LVT at SS, 909 ps) gave 99,826
cells, 11,966 um2 of standard cells and 12,728 flops, and a later synthesis gave 100,535 cells
and 12,351 flops, about twice the estimate. The planned size is therefore corrected to
100,000 cells, the cells figure of the locked limits, of which sign-off allows 1.5 times.
The architects accepted 24 to 40 lanes. We keep 32:

- Below 32 lanes a column of Zc = 128 no longer fits in four words (k would reach 6), so the
  interleaved layout would need a fifth and sixth word per column and Zc 128 throughput would
  halve.
- Above 32 lanes the SRAM words (32 lanes of 8 and 24 bits) no longer hold a word, so the extra
  lanes would sit idle for every code.

Most of the block is the engine (lanes, networks, walks and memory ports): a Yosys synthesis
of the engine alone to generic gates gave 63,800 cells and 10,500 flops, and the periphery
mapped alone to ASAP7 gave about 10,900 cells.

Floorplan
---------

Outline and utilization:

=================================  =====================
item                               value
=================================  =====================
SRAMs, 4 x 33.25 x 84 + 6 x 16.72 x 42   15,385 um2
standard cells, first synthesis     11,966 um2
taps, about 5,500 x 0.029           160 um2
core wanted at 47%                  58,534 um2
die                                 311.04 x 194.40 um (1.600:1)
core                                306.72 x 190.08 um, 47.3% used
=================================  =====================

Die sides are multiples of 2.16 um, so that rows, sites and M4 tracks all fit whole.

- The four 256x256 macros stand on the north edge in two facing pairs, centred at 30% and 70%
  of the width, with a 25 um channel between the pins of each pair. The left macro of each
  pair is mirrored.
- Buffer A (three 256x64 macros) stacks against the west edge and buffer B against the east
  edge, flush with the north edge, pins toward the core. The macros of a stack stand ten M4
  tracks (0.48 um) apart, because the lowest read data pin is only 48 nm above a macro's
  lower edge and its wire needs room from the obstruction of the macro below.
- A 10 um keep-out runs along every SRAM pin edge. It is a hard blockage in global placement
  and becomes soft before detailed placement, so that the hold buffers of the SRAM inputs can
  use it after the clock tree. What is left of each facing channel is held to half density,
  and a soft blockage covers each channel's mouth.
- The lanes settle in the band under the north macros, and the writer, scheduler and packer
  between that band and the south pins.

Pins
~~~~

The 328 south pins (LLR, job and output buses, each with its handshake at its west end, data
LSB first) sit on M5 at every 18th track, 0.864 um apart, centred on the south edge: 283 um of
the 311 um edge. The 103 west pins (clocks and resets, APB, test) sit on M4 at 0.384 um under
the buffer A stack. ``flow/pins.tcl`` writes the pin file from these rules.

Power grid
~~~~~~~~~~

- M1 and M2 follow the rails.
- M5 straps (0.12 um) and M6 straps (0.288 um) at a 5.4 um pitch.
- M7 straps (0.544 um, the widest M7 width under the 0.64 um limit) at a 21.6 um pitch, each
  under an M9 strap of its net. They take about 6% of the M7 tracks.
- M8 and M9 straps (1.6 um, 21.6 um pitch) form the mesh, with the block's supply pins on M9.
- Each layer joins the next one up only: M6 to M7 and M7 to M8 with a 0.078 um cut pitch, M8 to
  M9 with 0.114 um. The first routed run stacked M6 straight to M9, which left M7 pads wider
  than the M7 limit, V8 arrays that broke the V8 rules, and one short where an M8 pad of one
  net met an M8 strap of the other.
- Every SRAM is crossed by M5 macro-grid straps (5.4 um pitch) that join its M4 supply stripes
  to the M6 straps.

The static drop limit is 3% of the 0.63 V supply per rail, 18.9 mV, counted with 4 mW per
256x256 macro and 1.5 mW per 256x64 macro (25 mW in all) on top of the standard cells'
power from the workload run.

Clock trees
~~~~~~~~~~~

Budget. Skew takes from the setup of the longest paths and from the hold of the shortest,
and both kinds run between lanes and lane groups all over the die. We give the tree at most
50 ps of routed register skew on ``clk`` at SS (5.5% of the period), which leaves the 830 ps
of logic and wire of the timing budget about 780 ps, and keeps the hold buffers of a
neighbour-to-neighbour shift path to one or two. Insertion delay costs the 5% late derate
only on the part of two clock paths that is not shared, but it moves every port register
away from the pin, so we hold it to at most 500 ps at SS. ``pclk`` gets the same 50 ps, and
its registers sit at the port budget's mean arrival within the port skew of sign-off.

- Both trees are built by the flow's tree builder from BUFx12f under a BUFx24 root, with
  clock wires estimated on M5 (about 19 ohm/um rather than the platform's 51).
- The four clock gates of the lane groups are sinks of the ``clk`` tree, and each gated
  branch gets a tree of its own. The builder balances it against the ungated registers only
  coarsely: on run base-7 the arrivals at SS spread over 95 ps on its own estimate and
  133 ps routed, with the latest leaves at the west edge and under two of the gates.
- The flow then balances the built tree bottom-up (``flow/clock_balance.tcl``). Every branch
  of a tree node that arrives more than 6 ps before its latest sibling gets a chain of
  BUFx4f pads at its input (about 25 ps each), or, if it is short by less than one pad, its
  first buffer one size smaller. What each level leaves adds up over the nine levels, so
  two last passes pad or slow each leaf against the latest sink of its clock. This runs
  after the tree on the tree's estimate. A second balancing after global routing was tried
  on run base-8 and dropped: its incremental routes moved the arrivals by more than the pads
  could correct.
- After the tree, the scan chains are reordered so that neighbours in a chain hang on the
  same leaf buffer (``flow/scan_restitch.tcl``), which keeps the skew between them near zero.
- The SRAM clock pins are taken off the net before the tree is built and hung on it
  afterwards, each through a buffer of its own beside the pin. The buffer is fed from the
  tree net whose arrival puts the SRAM about 80 ps ahead of the median register at SS. The
  SRAM inputs need 50 ps of hold and are all driven from registers, so the early clock
  saves their hold buffers, and the read data (218 ps) gains the same time toward its
  capture registers. The SRAMs do not count toward the mean arrival that the port budgets
  use.
- The spare flops are leaves of their clock's tree.
- After the tree, the trunk nets (clock buffer or gate to clock buffer or gate) get a
  non-default rule with double spacing and 0.16 um on M6 and M7 (the next width of their
  width tables). Global routing plans them at three times the least width on M4 and M5 as
  well (the kit forbids even multiples), but M4 and M5 take rectangles only, and wide wires
  there left RECTONLY markers that the detailed router could not mend, so it routes them at
  the least width on those two layers. Clock nets route on M4 to M7. In the first routed
  run the trunks were routed at the least width, and one ``pclk`` trunk wire took 127.5 ps
  where the tree had been built for 46 ps. Leaf nets keep the default rule.
- Incremental global routing stopped with a heap underflow (GRT-0183) on a trunk with the
  wide rule, so the rule is lifted from the trunks around every incremental global route
  after the first one and set again afterwards.

The block is flat: there is no hierarchy, so its own timing is the flat timing, and there is
no level above it in this repository to share the IR-drop limit with.

Spare cells
~~~~~~~~~~~

After global placement, ``flow/spares.tcl`` puts a group in every 25 um tile of free core:
ten NAND2, NOR2, inverter, AOI and OAI gates with tied inputs, one ``clk`` and one ``pclk``
scan flop, and a tie cell. On the first placement that was 66 groups, 2.01% of the
standard-cell area. The groups are fixed and their gates are dont_touch; the flops are left
free so that the clock tree can take them as leaves.

Timing budget
~~~~~~~~~~~~~

Of the 909 ps period, 27 ps go to setup uncertainty and about 15 ps to flop setup, and the
late derate of 5% takes about 40 ps of a full-length path, which leaves about 830 ps of
logic and wire at SS. Each pipeline stage was planned at no more than 60% of the period
before placement (about 550 ps), which leaves the rest for wires, repair buffers and the
clock tree. The port budgets of the specification (360 ps for LLRs, 320 ps for descriptors,
410 ps for the output, 4 ns for the APB) count from the mean clock arrival at the port
registers. Every port is driven by a BUFx4 and loads 4 fF (the abutting block's register or
buffer across a short wire). In shift mode every port has 40% of the 10 ns scan period.
