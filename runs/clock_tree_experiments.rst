Clock-tree experiments on one placement
=======================================

The first routed layout (``route_first``) had a mean register clock arrival of 3.42 ns and a skew of 1.03 ns at
the slow corner, against the specification's 2.7 ns and 0.6 ns. We built the tree again from the same placed
database (``3_place.odb`` of that run) with one setting changed at a time, at 4 threads, and read the arrivals at
the slow corner on placement parasitics before any repair. The placement estimate reads about 0.4 ns higher than
the extracted layout did for the same tree.

==========================================================  ======  ======  ======  ======  ===============
Tree (slow corner, placement parasitics)                    Min     Mean    Max     Skew    Fast max / skew
==========================================================  ======  ======  ======  ======  ===============
buffer every 100 um (``route_first``)                       3.468   3.819   4.423   0.955   2.198 / 0.403
buffer every 300 um                                         2.826   3.189   3.732   0.906   1.880 / 0.370
buffer every 600 um                                         2.918   3.336   3.850   0.932   1.942 / 0.354
300 um, ``-balance_levels`` or ``-delay_buffer_derate 0``   2.826   3.189   3.732   0.906   1.880 / 0.370
300 um, ``-no_insertion_delay``                             1.706   3.018   3.760   2.054   2.077 / 1.071
300 um, the five unit gates moved next to the clock pin     2.795   3.175   3.825   1.030   1.938 / 0.441
300 um, inner delay buffers as ``sg13g2_buf_8``             2.744   3.140   3.786   1.042   \-
300 um, buffer list ``sg13g2_buf_8 sg13g2_buf_16``           2.762   3.157   3.801   1.039   1.950 / 0.468
==========================================================  ======  ======  ======  ======  ===============

The 300 um distance is now in ``flow/config.mk``. It saved 0.63 ns of mean arrival and 343 buffers, and a
longer distance gave nothing more. The last row was built on the placement of the next run (``signoff_second``
before its RTL change), and the builder still chose ``sg13g2_buf_16`` for every tree and delay buffer.

Why the tree stays deep
-----------------------

With ``-no_insertion_delay`` the builder does not balance the gated branches against the rest, so that run shows
the natural depth of each branch. Its deepest path goes through both gates of the front end:

================================================================  ===========
Stage (slow corner)                                               Delay (ns)
================================================================  ===========
``clk`` port, driving the whole root net                          0.51
root tree, seven ``sg13g2_buf_16`` levels to the front gate       1.27
front gate ``u_front.u_gate.u_gate``                              0.22
its tree, four levels to the prefilter's group gate               0.64
group gate ``_161953_``                                           0.27
its tree, four levels to ``early_im_choice[151]``                 0.67
total                                                             3.57
================================================================  ===========

Every register sits behind its unit gate and its group gate, each with a tree of its own, and the tree
builder then pads every shallower branch up to the deepest one with ``delaybuf`` chains of up to 20 stages.
It also overshoots: the latest register of the balanced tree (3.73 ns) is a group gate on the root whose
branch got 17 delay buffers. Moving the unit gates to the clock pin, as the plan has it, shortened the root
tree but lengthened each gate's own tree by the same distance, and the mean did not move. Neither the
level balancing nor the delay-buffer derate changed the tree at all.

What was not tried
------------------

A hand-built trunk with the unit gates at taps of their own (``clock_tree_synthesis -clk_nets``) and delay
cells in place of the ``delaybuf`` chains are left open. Swapping the inner chain buffers to smaller cells,
which would also save idle clock power, made the skew worse (1.04 ns with ``sg13g2_buf_8``, 1.65 ns with
``sg13g2_buf_2``), because some chains span long wires.
