Balancing the port registers' branches, trial on the tree of the frozen RTL
===========================================================================

The clock tree record of the frozen RTL left the port registers of ``clk`` 100.9 ps off their
mean arrival at SS, against the larger of 5% of the period and 30 ps (62.5 ps). The arrivals
were read per register in a session of the slow corner alone on placement parasitics, with the
driver of each register's clock pin:

.. code-block:: text

   arrival (ps)   registers
   580-619          1,196
   620-669             94
   670-689            386
   710-720              6

The late group is whole gated branches: the fill buffer and both output registers of data slices
2 and 3 (six gates of 64 registers each, about 680 ps), the miss table's fill gate (six
registers, 713 to 720 ps), and the free leaves 72 to 78 and 97 (650 to 666 ps). The clock path of
``g_slice[2].u_data_slice.fill_buffer[16]`` against that of slice 1 shows why: the tree builder
put two delay buffers (``delaybuf_33``, ``delaybuf_34``, 108 ps) in front of the leaf that feeds
the gates of slices 2 and 3, so that their gates' clock inputs arrive at 1,734 ps of the second
edge against 1,652 ps for slice 1. Each gated branch below its gate is balanced; the gates
themselves are not.

``balance_port_branches`` (``flow/clock.tcl``) finds the head of each port register's branch (its
clock gate, or else the free leaf that drives it), and moves each head whose port registers arrive
more than 20 ps after the median of their clock to the free tree net whose arrival gives the head
its present input arrival less the lateness, by the model of the memory taps (a base and 0.65 ps
per um of wire), aimed again twice from the delay found. The taps come in steps of 20 to 40 ps,
so a head that still ends more than 15 ps early gets a ``BUFx4`` in front of it.

Run on ``build/rtlfreeze/4_cts.odb`` in a scratch session of both corners, with the estimate the
tree stage uses:

.. code-block:: text

   clock: clk before balancing, 1682 port registers, 580.1 / 603.3 / 720.4 ps (min / median / max)
   clock: 9 delay buffers in front of heads that came out early
   clock: clk after balancing, 1682 port registers, 572.6 / 602.9 / 639.9 ps (min / mean / max), 30 branch heads moved
   clock: pclk after balancing, 65 port registers, 155.8 / 156.9 / 158.3 ps (min / mean / max), 30 branch heads moved

The worst register is then 37.0 ps from the mean at SS, inside 62.5 ps. The trial did not repair
timing after the moves and did not read the fast corner. The procedure runs in the closing stage
on the routed database (``flow/fix.tcl``), where hold and setup are repaired after it; the tree
stage keeps its tree until it is next rebuilt.
