Ulva-FEC interface specification
================================

``ulva_fec`` takes decode jobs on a descriptor port and their channel LLRs on an LLR port, and
returns each block's information bits and a status beat on an output port. All three are
valid/ready ports on ``clk``. An APB slave on ``pclk`` holds configuration, status and counters.
Everything in this document can be seen at the ports; nothing needs a look inside the block.

Ports
-----

=============  =====  =====  ==========================================================
port           dir    bits   use
=============  =====  =====  ==========================================================
clk            in     1      core clock, 909 ps
rst_n          in     1      core reset, active low, asynchronous assertion
pclk           in     1      APB clock, 10 ns, asynchronous to clk
presetn        in     1      APB reset, active low, asynchronous assertion
paddr          in     12     APB byte address
psel           in     1      APB select
penable        in     1      APB enable
pwrite         in     1      APB write
pwdata         in     32     APB write data
prdata         out    32     APB read data
pready         out    1      APB ready (registered; see Registers)
pslverr        out    1      APB error, for an unmapped address
scan_en        in     1      scan shift enable, 0 in functional mode
test_mode      in     1      test mode, 0 in functional mode
scan_in        in     8      scan chain inputs
scan_out       out    8      scan chain outputs (0 in the RTL; chains are stitched in layout)
in_valid       in     1      LLR beat valid
in_ready       out    1      LLR beat ready (registered)
in_last        in     1      last beat of a block
in_data        in     192    32 LLRs of 6 bits, LLR 0 in bits 5:0
job_valid      in     1      descriptor or mask beat valid
job_ready      out    1      descriptor or mask beat ready (registered)
job_data       in     64     descriptor or frozen-mask beat
out_valid      out    1      output beat valid (registered)
out_ready      in     1      output beat ready
out_last       out    1      marks the status beat, the last beat of a block
out_data       out    64     information bits, or the status beat
=============  =====  =====  ==========================================================

Every port bit is registered next to its pin. In functional mode ``scan_en`` and ``test_mode``
must be 0.

Transfers
---------

A transfer on the job and output ports takes place on a rising edge of ``clk`` at which valid
and ready are both high. A source may raise valid whenever it has data and must hold the beat
until it is taken. The LLR port follows the same rule in revision A0; revision B1 differs (see
LLR port timing).

Job descriptor
~~~~~~~~~~~~~~

=======  ======================================================================
bits     field
=======  ======================================================================
1:0      code: 0 LDPC (NR base graph 2), 1 polar; 2 and 3 are illegal
15:8     size: LDPC lifting size Zc, polar n (N = 2^n)
21:16    rows: LDPC used rows m, 4 to 42 (ignored for polar)
29:24    cap: iteration cap, 0 to 63
47:32    tag: returned in the status beat
63:48,   reserved, ignored
31:30,
23:22,
7:2
=======  ======================================================================

A descriptor is illegal when the code is 2 or 3, when an LDPC Zc is not an NR lifting size of
at most 128 (2 to 16, 18 to 32 even, 36 to 64 by 4, 72 to 128 by 8, and 15, 13, 11, 9, 7, 5,
3 below 16 are included), when m is outside 4 to 42, or when a polar n is outside 5 to 10.

A polar descriptor (code 1, legal or not) is followed on the job port by 16 frozen-mask beats.
Bit b of mask beat i is the frozen flag of u at position 64i + b (1 frozen, 0 information).
Positions N and above are ignored. The information bit count K is the number of clear flags
below N.

Channel LLRs
~~~~~~~~~~~~

A block is ceil(N/32) beats, N being (10+m) Zc for LDPC and 2^n for polar. LLR 32i + l of the
block is in bits 6l+5:6l of beat i, a 6-bit two's complement value; the last beat is padded
with any value. -32 is taken as -31. A positive LLR favours bit 0. For LDPC the LLRs are the
used columns 0 to 9+m in order, Zc values each, the punctured columns 0 and 1 included. The
last beat carries ``in_last``.

An illegal job takes no LLR beats, but otherwise passes through the descriptor queue, a channel
buffer and the engine as a block does; a polar one's mask beats are taken once it has its buffer.

The writer counts beats from the descriptor and realigns on ``in_last``:

- if ``in_last`` comes before the counted last beat, the block ends there;
- if the counted last beat comes without ``in_last``, the writer takes and drops further beats
  up to and including the next one with ``in_last``.

Either case is a length error: the block is not decoded, and its output is the status beat
alone with the length-error bit set.

Output
~~~~~~

A decoded block is ceil(K/64) information beats and one status beat. Information bit b is in
bit b mod 64 of beat b div 64, and the last information beat is padded with 0. For LDPC the
information bits are the hard decisions of columns 0 to 9 in natural order (K = 10 Zc); for
polar they are the decisions of the information positions of u in increasing order. A job with
an illegal descriptor or a length error has no information beats.

Status beat (``out_last`` = 1):

=======  ==============================================================
bits     field
=======  ==============================================================
15:0     tag from the descriptor
21:16    iterations completed
22       converged: zero syndrome (LDPC) or stable decisions (polar)
23       at cap: the block stopped because it reached its cap
24       illegal descriptor
25       length error
26       code: 1 for polar, 0 otherwise (illegal codes 2 and 3 included)
47:32    K, the number of information bits (0 for an error)
63:48,   0
31:27
=======  ==============================================================

For an illegal descriptor or a length error, bits 23:16 are 0.

A block stops either converged or at its cap, so bits 22 and 23 are both set only when the last
check at the cap passed. Jobs leave in the order their descriptors were taken.

LLR port timing
---------------

``in_ready`` is a registered output. It is high only when the writer holds the descriptor of the
block that the next beat belongs to and a free channel buffer for it. There are two buffers:
while one is decoded the other can be filled, and a buffer is free again once the engine has
finished the block and its status beat is in the output register. When its other conditions
are met, ``in_ready`` rises at most 6 cycles after the edge that takes the block's descriptor,
4 cycles after the edge that takes its last mask beat, and 3 cycles after the edge that frees
its buffer by loading the previous block's status beat into the output register.

The writer looks at the beats it can still take without a buffer being freed (the rest of the
block it is filling, and the whole of the next queued block when the other buffer is free). A
lead value, 1 in A0 and 2 in B1, decides when ``in_ready`` falls ahead of the end of that space.

Revision A0 (lead 1): a beat is taken at an edge where ``in_valid`` and ``in_ready`` are high.
``in_ready`` falls after the edge that takes the last beat of that space. It never falls inside
a block while space remains, so a source that holds ``in_valid`` high for a whole block sees no
gap.

Revision B1 (lead 2): a beat is taken at an edge where ``in_valid`` is high and ``in_ready`` was
high in the cycle before (a ready latency of one cycle, for a source without a skid buffer).
``in_ready`` falls after the edge that takes the beat before the last of that space, so the
last beat, launched while ``in_ready`` was still high, is taken while ``in_ready`` is low. A
beat presented when ``in_ready`` was low in the cycle before is not taken, and must be presented
again.

One-beat blocks (polar N = 32, LDPC Zc = 2 with up to 6 rows) follow the same rule over the
space: in B1 ``in_ready`` falls after the last beat of the block before, when the one-beat block
fills the last free buffer. When the space holds one beat and no beat is in flight, B1 raises
``in_ready`` in the next cycle, for exactly one cycle. Inside a block B1's ``in_ready`` is never
low for two cycles running.

Between blocks ``in_ready`` may fall for other reasons (no descriptor yet, a polar mask not yet
written), never inside a block. A queued polar block adds to the space only once its mask is
written, and its mask is taken only after the block before it has taken its last beat (for a
block that is too long, the beat with ``in_last`` that ends its drop), so two
polar blocks in a row each have a space of their own.

A length error (``in_last`` before or after the counted end) cannot be foreseen, so in B1 the
next block's first beat, launched while ``in_ready`` was high, is taken even when that block
has no buffer or descriptor yet. ``in_ready`` then stays low inside that block until both are
there. This is the one case in which B1's ``in_ready`` is low inside a block.

Job port timing
---------------

The descriptor queue holds two jobs that the writer has not finished. For a descriptor,
``job_ready`` is high when the queue has room, the core has been out of reset for a cycle and
the core's copy of the job enable is set. When the queue is full, ``job_ready`` rises at the
edge at which the oldest job leaves it. Jobs leave in the order their descriptors were taken,
each at the latest of the edges that the rows for it give:

===================  ==========================================================================
job                  edge
===================  ==========================================================================
every job            the edge after the one at which the job ahead of it leaves
legal                the edge after the one that takes its ``in_last`` beat
legal, B1            the sixth edge after the one that takes its descriptor
legal, B1            the third edge after the one that frees a buffer for it
legal polar, B1      the fourth edge after the one that takes its last mask beat
illegal              the fifth edge after the one that takes its descriptor
illegal              the second edge after the one that frees a buffer for it
illegal polar        the third edge after the one that takes its last mask beat
===================  ==========================================================================

A buffer is freed at the edge that loads a status beat into the output register, and free
buffers go to the jobs in queue order. In A0 a legal job always leaves at the edge after its
``in_last`` beat. The three B1 rows give a later edge only when B1 takes the ``in_last`` beat
less than five edges after the descriptor, two after the edge that frees the buffer or three
after the last mask beat.

A polar job's mask beats are taken once its block has a channel buffer, so they never meet an
LLR write, and ``job_ready`` then stays high until all 16 are taken. Until then the job port
waits, however much room the queue has. The job enable does not stop the mask beats of a polar
job whose descriptor was taken. A CONFIG write reaches the core through a two-flop synchronizer,
so ``job_ready`` follows a new job enable after the fourth rising edge of ``clk`` after the
``pclk`` edge that completes the write (the fifth when the two edges nearly meet).

Output port timing
------------------

``out_valid`` and ``out_data`` are registered. Back-pressure on ``out_ready`` stalls the unload,
and a stalled block holds its channel buffer, which in time stalls the LLR port.

Each status beat is reported to the APB side as a block-done event, and the next status beat
waits until the APB side has acknowledged the previous event through the crossing, about four
``pclk`` cycles (35 ns at 10 ns). So ``pclk`` must run while blocks are decoded; with ``pclk``
stopped the output stalls at the second status beat. During an APB reset the events are
acknowledged at once and not counted.

Resets
------

- A core reset (``rst_n``) alone aborts the blocks in progress, empties the descriptor queue,
  frees both buffers and drops ``in_ready``, ``job_ready`` and ``out_valid`` at once, on the
  edge at which it is asserted. The APB registers keep their values. After the reset ends, both
  sources must abandon any transfer in progress and start again with a descriptor and a block's
  first LLR beat. The writer's realignment on ``in_last`` also limits the damage from a source
  that does not.
- An APB reset (``presetn``) alone resets the register file and counters, and decoding goes on.
  ``pready`` is low while it is asserted.
- No port takes a transfer while the logic behind it is in reset. The first edge after a reset
  ends can take a transfer if its ready is then high.
- After ``rst_n`` rises, ``job_ready`` is low after each of the first three rising edges of
  ``clk`` and high after the fourth (when the job enable is set), so the fifth edge is the first
  that can take a descriptor: two edges for the reset synchronizer, one in which the job port
  stays closed after the reset, and one for the ``job_ready`` register. A release close to a clock edge may add one
  cycle in silicon.

Registers
---------

All registers are 32 bits at word addresses. An address with ``paddr[1:0]`` not 0 is unmapped.
``pready`` is a register that is low during an APB reset. It rises after the third rising edge
of ``pclk`` after ``presetn`` rises (two for the reset synchronizer and one for the register),
so an access begun before then waits for it, and every later access takes no wait state. A
read of an unmapped address returns 0 with ``pslverr`` high, and a write to it is dropped with
``pslverr`` high. Writes to read-only bits are dropped. Bits that the table does not list read
0, and writes to them are dropped.

=======  =========  =======  =========================================================
address  name       access   contents
=======  =========  =======  =========================================================
0x000    ID         RO       0x554C_0100
0x004    CONFIG     RW       bit 0 job enable (reset 1), bit 1 early stop (reset 1),
                             bits 13:8 iteration limit (reset 63)
0x008    STATUS     RO/W1C   bit 0 core in reset (RO), bit 1 last converged (RO),
                             bit 2 last at cap (RO), bit 3 last error (RO), bit 8 block
                             done (W1C), bit 9 no convergence (reserved, reads 0 in A0)
0x00C    BLOCKS     RO       blocks finished since the APB reset, wraps
0x010    NOCONV     RO       blocks that stopped at the cap without converging
0x014    ERRORS     RO       blocks with an illegal descriptor or a length error
0x018    SCRATCH    RW       free for software, reset 0
=======  =========  =======  =========================================================

The last-block bits and counters are updated from the core's block-done event a few ``pclk``
cycles after the status beat has been taken.

STATUS bit 8 is set by every block-done event. In B1, bit 9 is set by a block that stopped at
its cap without converging, and is cleared by writing one. A0 reserves it and reads 0. A block
whose status beat has not been taken when a core reset comes gives no block-done event, so it
sets neither bit and counts nowhere. Both bits are cleared by an APB reset and kept over a core
reset.

Colliding requests
~~~~~~~~~~~~~~~~~~

- A write of one to STATUS bit 8 or 9 in the same ``pclk`` cycle as a set: the set wins, and
  the bit reads 1.
- A counter increment and a read in the same cycle: the read returns the old value.
- A CONFIG write while a block is decoding: the block keeps the values it started with; the
  next block uses the new ones.
- A descriptor arriving while both buffers are in use: it is queued if the queue has room, and
  its LLR beats wait for a free buffer.
- Both buffers full and the output stalled: ``in_ready`` stays low until a block unloads.
- A core reset during an APB access: the access completes normally; STATUS bit 0 reads 1 once
  the reset level has crossed.
- An APB reset during a block: the block completes. Its done event is counted if its status
  beat is taken after the core side of the APB reset has ended (the second rising edge of
  ``clk`` after ``presetn`` rises), and is lost otherwise.
