First placements of the full RTL
================================

Runs ``base-1`` and ``base-2`` took the full RTL through synthesis, floorplan and placement
with the committed flow (``make place``, 8 threads), and ``base-2`` through global route
(``make grt``) for the congestion map.

Synthesis (``base-1``): 99,826 cells, 11,966 um2, 12,728 flops, LVT only. The die was sized
from this figure for 47% (311.04 x 194.40 um, 47.3% at floorplan).

Timing
------

Both runs missed by more than the 45 ps that the placement target allows::

    base-1  wns max -121.86   tns max -44337.11
    base-2  wns max -162.87   tns max -40546.77

Every one of the worst endpoints was a first-stage register of a shift network::

    u_engine.u_reverse.direct_stage[4]$_DFF_P_/D   859.30  1022.16  -162.87 (VIOLATED)
    u_engine.u_reverse.wrap_stage[52]$_DFF_P_/D    859.66  1021.79  -162.14 (VIOLATED)
    u_engine.u_forward.direct_stage[80]$_DFF_P_/D  859.24   981.04  -121.79 (VIOLATED)

In ``base-2`` the ten worst paths all start at ``u_engine.ctl_right[2][0]``, a control bit
that selects the lane operands for all 32 lanes and then feeds both rotators' first barrel
stage in the same cycle. The cause was in the RTL: the lane result, the operand select and the
first rotator stage shared one cycle, and one register drove a fan-out of several hundred.
The fix went into the RTL (``place_timing.rst``).

Congestion
----------

Global route of ``base-2`` ended with no overflow after 11 extra iterations::

    Layer   Resource   Demand   Usage (%)
    M2      1226024    530231   43.25%
    M3      1554679    546254   35.14%
    M4      1195761    384895   32.19%
    M5      1318631    210846   15.99%
    M6       981644    270657   27.57%
    M7      1096760     29201    2.66%
    Total   7373499   1972084   26.75%   0 / 0 / 0

The hottest area is the lane band under the centre of the north row, between the two SRAM
pairs, where the state and totals buses meet the networks (``congestion_first.png``). The
facing channels carry little. This floorplan is kept; the map does not call for a change
before detailed routing.

Not run
-------

No clock tree, no routing, no hold analysis in these runs.
