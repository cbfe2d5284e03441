Clock tree: SRAM taps and scan order
====================================

The first clock tree run at eight tagged tables stopped in hold repair with
``RSZ-0060 Max buffer count reached`` after 13,974 hold buffers, with the
worst hold slack still at -95.6 ps at the fast corner::

   [INFO RSZ-0046] Found 7212 endpoints with hold violations.
       final |       0 |   13974 |            0 |    +5.0% | -95.559 | -19335.215 | keys[0].u_key.stack_top[5]$_SDFF_PP0_/SI
   [ERROR RSZ-0060] Max buffer count reached.

Almost every failing endpoint was a scan input. Two causes were found.

The SRAM clock buffers had been hung on the tap whose arrival came nearest the
target, without regard to distance or to other SRAMs on the same tap. One
level-4 trunk net (``clkbuf_4_8__f_clk_regs``) carried 47 fF, and its leaf
buffers 60 um away in the west spine saw a 178 ps input slew, so their
registers were clocked up to 130 ps after those behind the clock gates of the
prediction queue. Each SRAM now takes its own tap, and distance costs 1 ps per
um in the choice.

The chains had been stitched after global placement, so neighbours on a chain
sat on different leaves of the tree. After the tree, each chain is now
reordered by clock leaf (the same flops, lockup latch and ports), and the
clock-tree hold margin is 8 ps: the scan flop's clock-to-output at FF is 28 ps,
and a margin of 15 ps put a buffer on every scan input.

=====================================  ==========  ==========
                                       before      after
=====================================  ==========  ==========
hold endpoints failing before repair   7,212       1,644
hold buffers inserted                  13,974      3,531
worst hold slack after repair (ps)     -95.6       +3.6
worst setup slack (ps)                 -32.1       +12.2
placed instances                       60,970      51,395
=====================================  ==========  ==========

Slack is from the flow's own placement-based estimate (slow corner for setup,
fast for hold), not from sign-off. The register clock arrivals after the change
spread from 157 to 256 ps at the fast corner (mean 207 ps) and from 267 to
393 ps at the slow one, so gated and free branches still differ by up to
100 ps; the tree builder's latency balancing is the next thing to look at.
