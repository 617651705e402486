R19 candidate B, A without the padding
=======================================

Candidate B of the floorplan record (``r18_compact_floorplan.rst``) is A's
outline and density (0.72) with no cell padding in global or detailed
placement, the one change from the compact configuration of commit 4a5f442
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=0`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0`` on the command line). It started
from R17's synthesized netlist in a scratch folder, with placement at six
threads, the tree and global routing at four, and detailed routing at four
threads, stopped after iteration 1. The padding had never been measured
alone: R07 ran without it on an older tree and netlist.

Global-route figures were read with ``estimate_parasitics -global_routing``
on each database in a session of its own at SS and at FF, with the flow's
constraints of that stage. Insertion is the latest arrival of ``clk`` at
every register and SRAM clock pin on those parasitics, so it reads higher
than sign-off's extraction. The router's report after iteration 1 was
sorted by place with the macros' boxes.

==============================  ===========  ===========  ===========
figure                          R17          A (R18)      B (R19)
==============================  ===========  ===========  ===========
global placer utilization       44.2%        64.9%        54.6%
hold buffers, tree / GRT        1,906/627    1,978/680    2,115/1,155
overflow after global routing   0            0            0
M2 / M3 use, first route        35.1/29.9%   45.8/38.2%   39.2/35.0%
setup WNS at SS, GRT            +0.04 ps     +0.47 ps     -12.99 ps
setup TNS at SS, GRT            0            0            -0.038 ns
hold at FF, GRT                 +9.62 ps     +9.23 ps     +9.89 ps
moment read data, SS, GRT       +1.80 ps     +0.47 ps     +0.09 ps
``pair_*`` hold at FF, GRT      +10.77 ps    +11.39 ps    +11.10 ps
``pair_tdata[41]`` to digit[9]  +17.57 ps    +26.37 ps    +12.46 ps
clk insertion at SS, GRT (ps)   324/349/379  305/335/357  314/344/374
clk spread at SS / FF, GRT      54.4/50.7    52.4/41.6    60.3/49.5
DRT violations, iteration 0     20,314       21,721       22,233
DRT violations, iteration 1     1,832        1,874        2,449
==============================  ===========  ===========  ===========

The hold repair after global routing spent most of its 1,155 buffers on
one endpoint, ``u_moments.u_slice0.macro_data[56]_reg/SI``, which was the
worst at -6.4 ps from buffer 221 to buffer 1,126 and no longer appears in
the repair's final row (+10.0 ps). The extra buffers cost setup: the repair had met
setup before the hold repair, and the report after it read -12.99 ps.

Iteration 1 left 2,449 violations against A's 1,874, 31% more, with more
end-of-line keep-outs on M2 (1,082 against 787) and more under the edge of
the moment row (289 against 140) and in the moment channels (305 against
170). Without the padding the cells abut, and the first iterations leave
more M2 end-of-line and spacing violations among them, as R07 saw.

B is not taken: it is worse than A in setup at global routing and in
detailed routing, and better only in the rows' use. The padding stays.
