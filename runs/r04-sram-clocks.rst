r04: SRAM clock pins on the register tree
=========================================

The SRAMs' clock pins (``wclk`` on fclk, ``rclk`` on lclk) are taken off
the root nets before the tree is built and hung on the register trees
afterwards, each through a buffer of its own. Every SRAM input needs 50 ps
of hold at every corner (55 ps with the 10% derate), so the level at which
a clock pin hangs sets the number of hold cells in front of the SRAMs. We
built both and counted the cells that hold repair added in front of SRAM
pins, with the flow's setup and hold repair on both corners.

================================  ===========  ===========  ==========
SRAM clock buffer hung on         hold cells,  hold cells,  skew fclk
                                  SRAM inputs  all          / lclk
================================  ===========  ===========  ==========
net feeding the nearest leaf      1,738        2,232        32 / 20 ps
one level further up              373          869          30 / 55 ps
================================  ===========  ===========  ==========

Skew counts the SRAM clock pins with every register, in the func mode at
the slow corner, on wires estimated from the placement. On the register
level the fclk SRAM pins came up to 20 ps after their registers, since each
buffer drives 25 fF of pin and the wire to it. One level up they come 15 to
55 ps ahead of the latest register, within the 80 ps of skew, so the SRAMs
are clocked early: ``FCTX_SRAM_CLOCK_LEAD = 1``.

The first version placed each SRAM clock buffer at its pin. Its input
wire then loaded the upper tree net, and the fclk registers' own spread
grew from 17 to 33 ps. The buffer now stands beside the tree's buffer on
the same net, so the wire to the pin is its own load, and the spread is
15 ps.

The later runs repair hold with a 5 ps margin (``HOLD_SLACK_MARGIN``),
which raised the cells in front of the SRAMs to 826 of 1,407 at the clock
tree. Without it the worst hold at sign-off had been +1.0 ps (capture mode,
fast corner); with it the worst is +0.5 ps, at a fabric input whose margin
the flow's timing does not see (``r05-first-route.rst``). In the flow's
timing after extraction the SRAM inputs keep at least 14.7 ps. The routed
skew is in ``r05-first-route.rst``.
