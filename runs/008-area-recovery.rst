Run 10: area recovery for release 1.1
=====================================

Release 1.0 spent 3,273,002 um2 of standard cells with every flop counted as
its scan flop (commit 1508706, ``make unit-table``), against about 1.9 mm2 in
the requirements. Flops were 61% of it, so release 1.1 removes the registers
that the function does not need and clocks wide registers that hold their
value through gates instead of hold multiplexers. The changes are listed with
their reasons in *Zurna-HAG specification*, Storage of each unit, and were
reviewed before the RTL changed (*Design review*, R3-1 to R3-7).

Per-unit area
-------------

Each unit built alone at the core period (``make synth-units``), times its
copies, with every flop counted as its scan flop. The last row is the whole
block, in which synthesis works across the units. Before is commit 1508706,
after is commit 9647159, at which the RTL of release 1.1 was frozen. The
window copies of the reorder buffers moved to the top level in that commit,
so their 128 flops count in the whole block and in no unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Flops before
     - Flops after
     - Area before (um2)
     - Area after (um2)
     - Saved (um2)
   * - ``chain_decoder``
     - 16
     - 1,728
     - 1,728
     - 124,860
     - 124,860
     - 0
   * - ``chain_rebase``
     - 16
     - 1,568
     - 1,568
     - 218,222
     - 200,019
     - 18,203
   * - ``cal_lane``
     - 8
     - 6,296
     - 5,304
     - 590,014
     - 440,986
     - 149,028
   * - ``reorder_buffer``
     - 16
     - 11,456
     - 8,640
     - 1,149,372
     - 986,888
     - 162,484
   * - ``merge_tree``
     - 1
     - 3,948
     - 2,404
     - 493,794
     - 377,275
     - 116,519
   * - ``depth_unit``
     - 1
     - 745
     - 652
     - 97,216
     - 86,491
     - 10,725
   * - ``output_fifo``
     - 1
     - 817
     - 817
     - 74,775
     - 64,692
     - 10,083
   * - ``reg_bridge``
     - 1
     - 172
     - 172
     - 14,229
     - 14,229
     - 0
   * - ``reg_file``
     - 1
     - 4,535
     - 4,271
     - 495,429
     - 425,524
     - 69,905
   * - Units, sum
     -
     - 31,265
     - 25,556
     - 3,257,909
     - 2,720,965
     - 536,944
   * - ``zurna_hag``, whole
     - 1
     - 31,346
     - 25,765
     - 3,273,002
     - 2,748,934
     - 524,068 (16.0%)

The floorplan counts the same netlists as 3,272,898 and 2,748,747 um2,
because it counts the few ``sg13g2_dfrbpq_2`` as ``sg13g2_sdfrbpq_1``. The
target of release 1.1 is at most 2,782,000 um2 (15% below release 1.0), so it
is met by 33,253 um2, 16.0% below release 1.0. Synthesis of the whole block
puts 144,858 cells (144,870 instances with the macros), against 162,310 in
release 1.0.

The RTL reached the target first at commit 3a05661, with 2,772,937 um2.
Commit 58c2e44 then changed only how the lane and output queue entries are
written, because sign-off read the arrays that gated clocks write as
memories that it cannot map, and the same synthesis drew 2,784,293 um2, over
the target, since any change of the text draws the cells anew. Synthesis at
high effort gave 2,724,429 um2 on that RTL but missed setup by 0.117 ns after
routing in the flow, so it was dropped again. Sharing the window copies
(commit 9647159) then took 384 flops out at the default effort.

What each change saved
----------------------

Unit built alone, scan-counted area, in the order in which the changes
landed.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Saved (um2)
   * - Merge node floor kept in the buffer slots (1,134 flops)
     - 8807cb3
     - 90,037
   * - Newest-time tree registered every second level (410 flops)
     - 8807cb3
     - 26,482
   * - Counters split into low bits, carry flag and a shared upper
       incrementer a bank, with a clock gate on each counter's upper bits
     - 9daf41a
     - 40,809
   * - Counter reads selected in groups of four chains (396 flops)
     - 9daf41a
     - 29,096
   * - Lane queues of 3 hits as shift registers (992 flops)
     - a77a290
     - 96,566
   * - Depth multiply keeps only the carried bits that can be 1 (93 flops)
     - c47c99a
     - 10,725
   * - Rebase references and output queue behind clock gates
     - 1251681
     - 28,286
   * - Lane queues behind one clock gate a chain
     - e44523a
     - 52,665
   * - Reorder bound in one stage, pixel chain bits and a duplicate flag
       removed (144 flops a chain)
     - 1f4e13d
     - 137,488
   * - One window copy for four reorder buffers (512 flops out of the
       units, 128 back at the top level)
     - 9647159
     - 24,996 in the units, 8,128 back at the top

Designs tried and not taken
---------------------------

- **Merge nodes with one buffer entry,** with the take passed down the tree in
  the same cycle. It would have saved about 1,050 flops, but the contention
  run then lost 2 hits in its equal-time sections, where no hit may be lost
  (13 dropped where allowed and 2 lost otherwise, against 9 and 0). The
  second entry stays.
- **Counter reads that wait for the counter's turn** would save another
  42,000 um2 in ``reg_file`` but answer a read up to 6 core cycles later.
  Not taken, because the register timing of the interface would change.
- **One parity flop for the 22 packet bits that only parity reads** (336
  flops) would put gates between the chain pins and their register, which the
  specification does not allow.

Timing
------

The layout of the frozen RTL was judged at global routing before detailed
routing, because the review (R3-2, R3-3) doubted that the one-stage bound and
the two-level newest-time stages fit the period. Worst setup slack of each
path class at the slow corner, from the flow's reports (commit af72b8c, the
layout of commit 3a05661 with the SRAM clock lead target at 0.45 ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Placement, before repair
     - Global route
     - Final, extracted
   * - Table reads
     - +0.001
     - +0.266
     - +0.382
   * - FIFO reads
     - -0.106
     - +0.443
     - +0.474
   * - Reorder insert
     - -1.198
     - +0.616
     - +0.452
   * - Reorder bound
     - -2.096
     - +0.668
     - +0.341
   * - Merge node
     - -1.483
     - +0.614
     - +0.109
   * - Multipliers
     - +0.241
     - +0.489
     - +0.279

The first placement of release 1.0 read -2.173 ns at the same stage
(reorder bound -1.484, merge node -1.542). Global routing left 40 edges over
their adjusted capacity and none short of real tracks. The final layout had
setup +0.109 ns and hold +0.075 ns in the flow's own report and 0 router
violations. The worst hold paths ended at the FIFO SRAMs' inputs: the larger
SRAM clock lead had left the routed repair less to do, and it stops at its
own margin of 0.08 ns. The ECO stage now puts a delay cell in front of each
SRAM input with less than 0.12 ns of hold slack at the fast corner (28
inputs, 100 nets routed again, commit a5fd2a0). The flow then read hold
+0.109 ns at the fast corner, on a flop, with every SRAM input above
0.12 ns, and setup unchanged at +0.109 ns. Sign-off's figures are in the
record of the release run (runs/009).

Tests
-----

- ``test=limits`` puts both chains of every lane at the edge of the input
  contract, with table accesses in flight, and must lose nothing. A lane
  queue that is full at 2 hits fails it, as does one that lets a table access
  take the lane at once.
- ``test=counters`` keeps several counters of one chain counting in the same
  cycles, reads them during traffic and clears them as their low bits wrap. A
  counter that loses a carry when another counter of its chain carries in the
  same cycle fails only this run.
- ``make check-merge-node-equiv`` proves by k-induction that the merge node
  shows its parent the same outputs as the node of release 1.0 in every cycle,
  and fails on a copy that loads the bound a cycle late.
- ``make check-counter-saturation`` preloads counters near the top, with a
  carry pending, and kills two mutants of the stop condition.
- The contention run still drops 9 of 1,112 hits, each counted, in its
  staggered sections only.
- The four-state runs of the simulator printed assertion errors in upper case,
  which the runs' verdict did not read. The verdict now reads them
  (e025576), and every four-state run passes.

Sign-off's function checks on commit 3a05661 read bench 16 of 16, lines 100%
and branches 98.5%, and mutants 26 of 30 and 15 of 20 (bars 26 and 14). Four
of the survivors were single-bit faults in the reorder buffer's time
compares, which no run reached. A ladder of hits one tick either side of a
boundary at each of the 40 bits, on every chain, was added to ``test=limits``
(commit 89818d3) and catches three of them. On the frozen RTL (commit
9647159) the checks read bench 16 of 16, lines 100% (717 of 717), branches
98.5% (263 of 267), and mutants 26 of 30 and 18 of 20, and the survivors are
answered in *Zurna-HAG verification*, Surviving mutants.
