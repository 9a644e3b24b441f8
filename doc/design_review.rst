Ulva-FEC design review
======================

The architecture plan was reviewed before design work by reviewers who saw only the requirements
and the plan, and a second review of the plan followed. Each row below is a fault that was shown
with a concrete case, the fix that the specification now carries (or the reason for none), and
the test or run that covers it. Bench runs are those of the top-level testbench
(``tb/ulva_fec_tb.sv``); assertions are named as they stand in the RTL.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Block B's first phase 1 read block A's totals and state; A's zero syndrome stopped B at
       once and B was sent A's bits. Cap 0 always did this, and after a core reset the first
       block read uninitialised SRAM.
     - serious
     - Every block opens with an init pass that writes the totals from the channel half. The
       phase 1 with t = 0 takes c2v_old as 0 and reads no state, and the first polar L sweep
       takes R as 0. The unload of a block ends before the next block's init pass.
     - Bench run ``r1`` (back-to-back blocks of one Zc, the first converging; cap 0 for both
       codes; the first block after a core reset).
   * - R2
     - A degree-23 punctured column accumulated in 8 saturating bits flipped its decision, and a
       v2c of -32 stored magnitude 0 in the 5-bit minima.
     - serious
     - Column sums in 11 bits, saturated once when written; channel LLRs, v2c and polar
       messages clamped to +-31, and a -32 input taken as -31.
     - Model tests and bench run ``saturation`` (all +31, all -31, -32 inputs, a degree-23
       column past 127).
   * - R3
     - A reset of one domain alone toggled the block-done path, so the pclk side saw a finished
       block with converged = 0.
     - serious
     - The status crossing carries the core reset level; the pclk edge detector is masked in
       either reset and reloads its reference from the synchronized toggle when a reset ends.
     - Bench runs ``reset_core`` and ``reset_apb`` (STATUS and BLOCKS unchanged after an odd
       number of finished blocks).
   * - R4
     - With ``rst_n`` asserted between edges and a transfer pending, ``in_ready`` stayed high to
       the next edge and a beat entered logic in reset.
     - serious
     - ``in_ready``, ``job_ready``, ``out_valid`` and ``pready`` are gated after their port
       registers by the asynchronously asserted synchronizer output.
     - Bench run ``reset_edge`` on all four interfaces.
   * - R5
     - A writer with staging needed more word writes than beats (Zc 120: 208 writes for 195
       beats), so ``in_ready`` fell inside a block.
     - serious
     - The channel half is stored in natural order, one write per beat; phase 2 and the init
       pass read it through a two-column de-interleave buffer.
     - Bench check in every run that ``in_ready`` never falls inside a block, with lifting sizes
       128, 120, 80, 36 and 8 (runs ``workload`` and ``lifting``); RTL assertion in the writer.
   * - R6
     - B1's rule has no beat before last for a one-beat block, and a constant compare value
       leaves no net to re-strap.
     - serious
     - Beats-remaining compare across the queued next block against a lead value on kept tie
       cells behind a wrapper; both revisions' timing is in the interface specification,
       one-beat blocks included.
     - Bench run ``lifting`` (one-beat blocks, A0); bench run ``ready`` in both revisions
       (block ends of one-beat and long blocks with ``in_valid`` held high), passing under
       ``+revision=B1`` on the patched RTL (``eco/design_b1.json``). The B1 ECO on the routed
       database has not run yet.
   * - R7
     - The check-state write holding register overflowed at Zc 64 when the edges of a row's
       words were interleaved.
     - serious
     - Walk row by row and word by word with each word's edges consecutive; a two-entry write
       queue.
     - Schedule walk of the model over every lifting size and row count; RTL assertion
       ``a_write_queue_no_overflow`` in every bench run.
   * - R8
     - Polar at N = 1,024: L and R tails met in the totals macro, a full wait per stage cost
       about 800 cycles, and at N <= 256 a stage read words not yet written.
     - serious
     - Stages read in pair order with tails to the totals macro (L) and the channel half (R),
       a computed wait table at N = 1,024, and at N <= 512 each stage after the previous
       stage's last write (see S1 and S2).
     - Bench figure ``polar_iteration_cycles`` against its goal of 704; bench run ``polar``
       (N = 32, 64, 256, 512) against the model; RTL assertions
       ``a_polar_read_after_write`` and ``a_state_single_access``.
   * - R9
     - Two 12-bit rotators of two barrel stages each put about 4,300 signals across a cut
       through a north macro.
     - serious
     - Networks as wide as their data: forward 8 bits, reverse 6 bits; polar sends one
       pre-combined value each way.
     - Global-route congestion map of the placed floorplan, committed under ``runs/``.
   * - R10
     - The SRAM supply pins are M4 stripes under an M1 to M4 obstruction, and no grid layer
       reached them.
     - serious
     - M5 macro-grid straps across every macro, joined to M6; M8/M9 mesh above.
     - Flow check for unconnected supplies; sign-off grid, macros and IR drop.
   * - R11
     - The plan listed Zc 96 under k = 4 while its rule gives k = 3.
     - minor
     - Text corrected.
     - Schedule walk of the model over every lifting size.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Polar N = 1,024: R stage n-2 put the tail of R column n-1 in the channel half, which L
       stage n-1 reads for L column n in the same cycles, so a single-port half needed two
       accesses a cycle.
     - serious
     - The tail of R column n-1 goes to the totals macro instead (its own slots), which L
       stage n-1 reads only after the tail writes, by the wait table.
     - RTL assertions ``a_state_single_access``, ``a_total_single_access`` and
       ``a_channel_single_access`` in every bench run; bench run ``workload`` (polar
       N = 1,024 against the model).
   * - S2
     - Polar: with no wait at N = 512, L stage 7 read word 4 before L stage 8 wrote it; at
       N = 256 the fixed wait was too short; at N = 1,024 a tail read met a tail write on the
       totals macro.
     - serious
     - At N <= 512 each stage starts after the previous stage's last write. At N = 1,024 the
       wait before each stage is computed from the pipeline depth (3 cycles before L stage 8
       and before L stage 9 after R stage 8, for D = 10).
     - RTL assertions ``a_polar_read_after_write`` and ``a_polar_tail_read_after_write``;
       bench run ``polar`` (N = 32 to 1,024) against the model. The RTL's polar pipeline is
       D = 6 deep, for which every wait is 0.
   * - S3
     - B1 lowers ``in_ready`` before the last beat, but no rule said whether that beat is
       taken.
     - serious
     - B1 takes a beat with a ready latency of one cycle; A0's writer holds both rules,
       selected by the same strapped lead value.
     - Interface specification, LLR port timing. Every bench run under ``+revision=B1``
       checks B1's take rule and ready timing on the patched RTL, and runs ``ready`` and
       ``sticky`` cover the block ends and STATUS bit 9.
   * - S4
     - After a core reset in mid-block, the source's remaining beats were taken as the next
       block, shifting every later block.
     - serious
     - Sources restart with a descriptor after a core reset; the writer realigns on
       ``in_last`` and reports a length error for a block whose ``in_last`` disagrees with
       its count.
     - Bench runs ``reset_core`` and ``illegal`` (length errors).
   * - S5
     - After one domain was reset alone, the core's configuration copy depended on the parity
       of earlier CONFIG writes.
     - serious
     - The core reference takes the inverse of the synchronized toggle after a core reset, so
       the copy reloads; the pclk toggle flips once when an APB reset ends; ``job_ready`` waits
       for the reload.
     - Bench run ``reset_apb`` (odd and even write counts before each reset).

After RTL freeze
----------------

Row F1 came from the sign-off of a routed run, not from a review of the plan. The change was
checked against the specification's Pipeline section and the SRAM input rule under Clock trees
in its Floorplan section, and the plan itself is unchanged. Rows F2 to F4 came from port cases
of the block-done and configuration crossings against the interface specification's Registers
section and the plan's Crossings section, which now states the mended behaviour.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Run base-7 (routed, without the timing ECO) missed setup at SS by 87.2 ps into
       ``wd_in[17]`` of ``u_chan_a1``, and ``u_chan_b0`` missed too. The path ran from the
       engine's half register through the ownership select, which fanned out to every ce, we,
       address and data mux input of both channel stacks, then through 0.35 ns of wire at
       0.78 ns slew into the macro. The channel macros were driven through a mux behind the
       registers, while the specification has every SRAM input driven from a register.
     - serious
     - Each stack has an owner flag and its own port registers (ce, we, address, write data)
       beside the macros, loaded with the multiplexed next values of the engine and the LLR
       writer, whose own copies are gone. Every channel macro sees the frozen RTL's ce and we
       in every cycle, its address in every enabled cycle and its data in every written cycle.
       The address register stays at the macro, the ten-cycle phase pipeline and the memory
       access order are unchanged, and so are the bench figures.
     - RTL assertions on the rebuilt frozen channel mux in the top level, in every bench run;
       the retiming proof of ``make check-equiv-rtl`` against the frozen RTL; bench figures
       ``cycles``, ``ldpc_iteration_cycles`` and ``polar_iteration_cycles`` unchanged. Timing
       is judged by the next routed run, which has not been made yet.
   * - F2
     - A core reset that falls 0.4 to 8.5 ns after a taken status beat lost that block's done
       event in A0 and B1 (4 to 6 of 40 spacings, varying with the pclk phase): BLOCKS stayed
       unchanged and STATUS bit 8 clear. The pclk edge detector was masked by the synchronized
       core reset level, which could arrive with or before the new toggle value while the
       reference took it.
     - serious
     - The edge detector is masked by the APB reset alone. A core reset never moves the toggle,
       because a status beat needs ``out_valid``, which the core reset clears. B1's
       no-convergence flag takes the same event, in its RTL patch and in its ECO gates.
     - Bench test ``reset_core_spacing``, run after ``reset_core`` in A0 and B1 (B1 also checks
       STATUS bit 9).
   * - F3
     - An APB reset pulse that held no pclk edge (124 of 288 pulses), or one edge with
       ``presetn`` falling less than one clk period before it (9 of 288), read as a finished
       block after an odd number of blocks: BLOCKS 1 and STATUS 0x100. The pclk synchronizer
       still carried the old toggle value when the core side's clear reached it after ``prst``
       had fallen.
     - serious
     - The APB reset gates the input of the pclk synchronizer of the block-done toggle and clears
       the reference, so after the two pclk edges of any APB reset the toggle, the synchronizer
       and the reference are all zero. A block whose status beat is taken just after the reset
       ends is still counted, which a longer mask of the detector would lose.
     - Bench test ``reset_apb_pulse``, run after ``reset_apb`` in A0 and B1.
   * - F4
     - In the first clk cycle after every core reset, the core's configuration copy loaded the
       pclk CONFIG flops without a qualifier, and ``cfg_job_enable`` reached the ``job_ready``
       register in the next cycle. A CONFIG write close to the release of ``rst_n`` could leave
       these flops metastable or with a mix of old and new bits. The crossing's reason claimed a
       qualified copy.
     - serious
     - The copy is reset with the APB side, through the APB reset synchronizer in clk, to the
       CONFIG reset values, is kept over a core reset and loads only when the synchronized
       toggle differs from its reference. ``job_ready`` keeps its timing after a core reset.
     - Sign-off's crossing check with the written reason; bench tests ``reset_core``,
       ``reset_apb`` and ``reset_edge``.
