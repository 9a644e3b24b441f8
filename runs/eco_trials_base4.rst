Timing ECO trials on base-4
===========================

The post-route timing ECO (``flow/eco_timing.tcl``) had never run. We ran its repair part on
the routed database of run ``base-4`` (``5_3_fillcell.odb``, RTL 6f64de8) four times, each time
up to the detailed route and with the flow's own extraction read for each corner. The slack
after repair is read on the extraction from before the ECO, so nets that the ECO touched carry
stale parasitics there. These trials are not runs of the committed flow, and none of them was
routed.

Findings
--------
- With extracted parasitics the resizer warns ``EST-0027 no estimated parasitics. Using wire
  load models.`` and cannot rebuffer: setup repair printed ``RSZ-0075 makeBufferedNet failed``
  for most drivers and only resized and swapped pins. The worst path of base-4 ends on two
  routed wires with 235 ps and 270 ps of slew and 157 ps of wire delay, which sizing cannot
  mend, so setup stayed at -53.7 ps even with SLVT allowed.
- ``estimate_parasitics -placement`` ahead of ``read_spef`` does not help: ``repair_design``
  then stops with ``EST-0104 inconsistent parasitics state``.
- ``repair_design`` does buffer with extracted parasitics. With the slew limit taken at 60%
  (``SLEW_MARGIN`` 40) it buffered the long wires, and setup repair then reached -14.3 ps.
- The first trial's hold repair looked stuck: for over 1,800 iterations the worst endpoint, a
  spare flop's scan input on ``pclk`` with 133 ps between the two clocks, stayed at
  -80.5 ps while buffers were still added. The later trials show that it reaches that endpoint
  last: with ``-max_buffer_percent 4`` as a bound it ended at +10.0 ps (the margin) after
  4,246 to 4,344 buffers and about a minute.
- The port-register step (``flow/port_clocks.tcl``) moved four registers of base-4 onto tree
  nets closer to the mean clock, the worst being a chain's last spare flop at +76.3 ps. An
  earlier version also moved a lane register to a leaf of another clock gate; it now keeps
  each register under its own gate.

==========================================  ===========  ===========  ==========
trial                                       setup SS     hold SS/FF   nets
==========================================  ===========  ===========  ==========
routed base-4, before the ECO               -74.8        -79.4/-91.2  --
slew at 100%, LVT only                      -53.7        +11.9/+9.3   11,062
slew at 100%, SLVT in setup repair          -53.7        +11.9/+9.3   11,102
slew at 60%, SLVT in setup repair           -14.3        not read     18,783
==========================================  ===========  ===========  ==========

The fourth trial was stopped in its incremental global route, when run base-5's detailed
route needed the memory, so its hold after setup repair was not read.

What followed
-------------
``flow/eco_timing.tcl`` now runs the port-register step, ``repair_design`` at 60% of the slew
limit, hold repair bounded at 4% of the instances in buffers, and setup repair of up to 300
iterations with SLVT allowed, before it routes the touched nets again. Its first full run is
that of run base-5.
