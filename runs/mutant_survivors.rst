Mutant survivors
================

On the mended RTL (11eebbd) with the bench of 88450a4, the sign-off mutants check passes
with 29 of 30 drawn over all modules and 19 of 20 in control logic (``signoff run --only
lock,design,bench,mutants,coverage``, 4,872 s at ``-j 2``). Mutant 19 of that draw is mutant
17 below, 102 is the same, and 97 is set aside by the command's rule. Its mutant 14,
``u_apb.u_config_copy.reference`` stuck at 0, survived the bench before ``config_crossing``
and is caught by it.

The table below is of the draw of the base-10 run (29 of 30 and 18 of 20), with three
survivors. We looked for a port-visible effect
of each, by reading the RTL and by simulation, before writing a better test. None was
found, so the testbench is unchanged and the three stay listed as survivors.

Method
------
Each mutant was applied by hand to a copy of the RTL (one line each) and the bench built
with Verilator as sign-off builds it (``--binary --timing``, ``--x-initial unique
--x-assign unique``, the kit's RAM models and sign-off's clock gate model). A copy of the
bench printed every output port on every clock edge, valid or not, and the traces of the true
RTL and each mutant were compared. A probe build switched each mutation on by a plusarg to
show that it does change internal state in the same runs.

====================  ==================================  ===========================  ================
mutant                change                              internal difference          port difference
====================  ==================================  ===========================  ================
17                    lane group 3 clock gate held open   lane 24 registers, 40,519    none
                                                          cycles of ``lifting``
97                    INIT command's remainder takes the  ``quotient_7``, 1,601        none
                      table shift instead of 0            cycles of ``workload``
102                   totals SRAM chip enable held high   ``tt_capture``, 26,053       none
                                                          cycles of ``workload``
====================  ==================================  ===========================  ================

Traces were identical in the 12 bench runs, in backpressure with seeds 3, 7 and 11, and in
``lifting`` and ``polar`` from random initial values. On each mutant all 12 runs print BENCH
PASS. The true RTL passes all 12 runs in 6.75 s together.

Why no port sees them
---------------------
- Mutant 17. Every lane register loads on each edge of its group clock or under an enable
  that restarts at the first edge of each row or column word (``channel_load``,
  ``sum_first``, ``v2c_enable``, ``check_first`` in ``ulva_lane.sv``), so a lane's output
  depends only on the present word. The extra edges matter only for LDPC blocks with L of 24
  or less, where lanes 24 to 31 are idle: their syndrome bits are masked by ``lane_active``,
  their unload bits dropped by ``unload_keep`` and the packer's keep mask, the rotators never
  feed an idle input lane into an active output lane, and their bytes in the state and totals
  macros are read back only by the same idle lanes. Each block writes every word before it
  reads it, so nothing carries over to the next block.
- Mutant 97. The remainder feeds ``quotient_7`` and ``rest_7``, and from them the totals and
  state addresses and the rotation amounts. These are used only in the check and variable
  arms of the command register. For INIT the default arm sets the address from column and
  word, the state address and the rotation to 0. Every stage advances on the same
  ``advance``, so an INIT remainder never meets a check or variable command. Mutant 108,
  the same change in the column logic, was proved equivalent by sign-off.
- Mutant 102. Extra reads change ``tt_rdata`` and ``tt_capture`` only in cycles where the
  true RTL does not read; ``tt_we`` does not depend on the term. ``tt_capture`` is used
  only two stages after a command that read the totals (LDPC check edges through
  ``ctl_check``, LDPC unload through ``ctl_unload``, polar source 3 with
  ``cmd_total_read``), and in those cycles the mutant reads the same address of the same
  contents.

These are arguments from the RTL backed by trace comparison on the runs above, not proofs;
sign-off's own analysis did not decide them within its time.

Weaknesses found on the way
---------------------------
- The bench compares ``out_data`` only on a transfer or while a beat waits, never in idle
  cycles, although mutants count every cycle. The trace comparison above covered that for
  these three mutants only.
- From every flop at 1 (``+verilator+rand+reset+1``) the true RTL stops the ``workload``
  run at time 0 on the descriptor queue overflow assertion in ``ulva_llr_writer.sv``: its
  ``!rst`` guard comes from a reset synchronizer flop that is not yet reset while the bench
  holds ``rst_n`` high for the first 0.5 ns. Sign-off's gate simulations run on netlists,
  which carry no assertions, so they are not affected. The RTL is frozen and was not changed.
