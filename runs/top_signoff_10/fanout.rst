Fanout of the phase broadcast and the lane enables
==================================================

The specification allows no flop of the phase broadcast or of the lane enables more than 16
sinks. ``make check-fanout`` (``scripts/fanout_report.tcl``) lists every such flop of a placed or
routed layout with its sinks, counted through the buffers and inverters that repair added, and
the loads on its own net. ``fanout_cpr.txt`` and ``fanout_cpr_tile.txt`` beside this record are
its full tables on the routed layouts of ``top_signoff_10`` (commit 5557797): 601 flops at the
top and 259 in the tile.

Cloning
-------

The tile was written with its copies: each phase input register and valid flag stands once for
every four lanes (``first_valid``, ``symbol_valid``, ``second_valid`` and ``delayed_valid``
``[0]`` to ``[2]``), and each lane has its own valid flags for its clock gates. At the top, the
report on the first whole layout (``top_signoff_3``) found four flags over the limit, and the
RTL was changed at commit 0a3253c to copy them by the groups their loads form in the floorplan
(plan, Fanout):

===========================================  ==============  ==============================  ===========
Flag                                         Sinks before    Copies after                    Worst after
===========================================  ==============  ==============================  ===========
``u_reduce.capture_valid``                   82              ``capture_valid`` for the       2 (flag),
                                                             error valid, eight byte         byte copies
                                                             copies ``capture_copy[7:0]``    not enables
``u_loop_filter.step_valid``                 31              ``step_valid[3:0]``             10
``u_loop_filter`` valid for the NCO's step   17              ``proportional_valid[1:0]``     9
``u_nco.block_valid``                        16              ``block_valid[2:0]``            13
===========================================  ==============  ==============================  ===========

Result
------

The worst flop now drives 13 sinks at the top (``u_nco.block_valid[1]``) and 12 in the tile
(``first_freq[1][2]``, a phase input register), and the check passes at both levels. The
before figures are those of ``top_signoff_3``'s layout as the commit message of 0a3253c gives
them; that layout is not rebuilt here.
