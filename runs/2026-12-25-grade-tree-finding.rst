150 MHz grade: lone read registers on the clock tree
====================================================

The grade's first sign-off failed on clock slew at read registers of ``u_fbuf_next_2``, and the second ECO round gave them clock buffers of their own (``2026-12-24-grade-150-build.rst``). This record finds where the tree stage put those registers and why. We read the grade's build in ``/var/cache/occ-fix/build/occ_150``, the clean run of commit b28d5e0, whose final netlists are byte-identical to the grade's build of commit 78e26fa, and the release's build of the same run in ``/var/cache/occ-fix/build/occ``. ``flow/cts.tcl``, ``flow/settings.tcl`` and ``grade_150/settings.tcl`` are unchanged between b28d5e0 and this record's commit. Every figure comes from the stage logs or from our own ``openroad -no_init -threads 2`` sessions that opened the build's databases with ``read_db``. Nothing was written to either build and no stage was run.

Where the registers hang
------------------------

After the tree, the five registers hang directly on nets of the H-tree's last level (level 7, named ``clknet_7_*__leaf``), one level above the leaf buffers that clock their neighbours. Each is 11 buffers from ``clk_core``, against 12 for ``read_data[6]`` beside them. The registers did not move in the tree stage (same positions in ``placed.odb`` and ``cts.odb``). Level is the H-tree level of the net's driver. The distance is Manhattan, from the driver's output pin to the register's clock pin in ``cts.odb``. Slew is at the typical corner, before the second round on ``eco.odb`` with ``reports/eco.after.spef`` and after it on ``eco2.odb`` with ``reports/eco2.after.spef``.

========================== ===================================== ===== ============= ============ ============
Register                   Clock net after the tree              Level Driver (um)   Slew before  Slew after
========================== ===================================== ===== ============= ============ ============
``read_data[7]``           ``clknet_7_0__leaf_clk_core_regs``    7     528           268 ps       24 ps
``read_data[18]``          ``clknet_7_0__leaf_clk_core_regs``    7     397           252 ps       24 ps
``read_data[23]``          ``clknet_7_1__leaf_clk_core_regs``    7     332           196 ps       26 ps
``read_data[28]``          ``clknet_7_1__leaf_clk_core_regs``    7     467           196 ps       26 ps
``read_data[44]``          ``clknet_7_5__leaf_clk_core_regs``    7     393           96 ps        20 ps
``u_fbuf_prev_2`` ``[41]`` ``clknet_7_122__leaf_clk_core_regs``  7     381           71 ps        19 ps
========================== ===================================== ===== ============= ============ ============

The first five are ``u_fbuf_next_2/read_data[*]$_DFF_P_``. The sixth row is the other register that the second round buffered. Our figure for ``read_data[7]`` (267.938 ps) is the one sign-off reported, and four of the six are over 150 ps, as in sign-off's count of four pins. The slews come from our own session (typical Liberty of the cells and the SRAM, ``constraints/occ.sdc`` in func mode at ``CORE_PERIOD_NS=6.666``, propagated clocks), not from a sign-off report, because no stage report lists clock pin slew.

Cause
-----

Three things combine.

The sink clustering leaves some registers alone, and a lone register gets no leaf buffer. The tree stage clusters register sinks in groups of up to 8 within 60 um (``clock_cluster_size``, ``clock_cluster_diameter``). The builder takes the sinks in the order of a space-filling curve over the core and starts a new cluster when the next sink lies over 60 um from a member or the cluster is full. With both limits given, its capacitance limit is off. A cluster of one sink gets no buffer. OpenROAD's ``HTreeBuilder::preSinkClustering`` makes a ``clkbuf_leaf_`` buffer only for clusters of two or more, and passes a single sink to the H-tree as it is. The log of ``clk_core_regs``::

    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 3515 sinks.
    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 8 and with maximum cluster diameter of 60.0 um.
    [INFO CTS-0204] A clustering solution was found from clustering size of 8 and clustering diameter of 60.
    [INFO CTS-0019]  Total number of sinks after clustering: 675.
    [INFO CTS-0017]     Max level of the clock tree: 7.
    [INFO CTS-0100]  Leaf buffers 609

675 tree sinks against 609 leaf buffers leave 66 lone registers, and ``cts.odb`` holds exactly 66 registers on nets of ``clk_core_regs`` above the leaf buffers. Which registers end up alone follows from the curve's order over the placed sinks, so it moves with every placement. The five of ``u_fbuf_next_2`` lie among their own neighbours, each 31 to 77 um from a leaf buffer that still had room.

The tree's last level for the channel under ``u_fbuf_next_1`` starts on the far side of two SRAMs. The read registers of ``u_fbuf_next_2`` stand in the 100 um pin channel between ``u_fbuf_next_2`` (top edge at y = 130.1 um) and ``u_fbuf_next_1`` (bottom edge at 230.1 um). No H-tree buffer stands in that channel. The level-5 and level-7 buffers of this corner (the subtree of ``clkbuf_4_0_0``) stand in the channel above ``u_fbuf_next_0`` (477.7 to 577.7 um): ``clkbuf_5_0_0`` at (298, 486), ``clkbuf_7_0__f`` at (279, 497), ``clkbuf_7_1__f`` at (281, 501) and ``clkbuf_7_5__f`` at (526, 490) um. The tree is obstruction-aware (``CTS-0201 7 blockages from hard placement blockages and placed macros will be used``), so a branch point that falls on a macro is moved to a legal point at its branch length from the parent. The last two levels are 4 wire units long (``CTS-0034 Segment length (rounded): 4`` at 18.9 um a unit). Two branches of 76 um cannot reach from y = 486 um down to the channel, which fits all eight level-7 buffers of the subtree standing at y = 490 to 542 um. Each level-7 net therefore runs from above ``u_fbuf_next_0`` to leaf buffers and lone registers 330 to 560 um south. Routed, ``clknet_7_0__leaf_clk_core_regs`` is 1451 um of Metal2 and Metal3 with 0.233 pF, and ``clknet_7_1__leaf_clk_core_regs`` 1176 um with 0.203 pF. Every far pin of these nets gets the slow edge, leaf buffer inputs included (typical corner, distances on ``eco.odb``)::

    clknet_7_0__leaf_clk_core_regs driver clkbuf_7_0__f_clk_core_regs
       clkbuf_leaf_674_clk_core_regs/A                  563.1 um  slew 0.270
       clkbuf_leaf_5_clk_core_regs/A                    383.1 um  slew 0.260
       u_fbuf_next_2/read_data[7]$_DFF_P_/CLK           522.1 um  slew 0.268
       clkbuf_leaf_0_clk_core_regs/A                    461.3 um  slew 0.266

The tree stage could not see it. On the placement estimate (our session on ``cts.odb`` with the platform's ``setRC.tcl`` and ``estimate_parasitics -placement``), every pin of these nets gets the driver's output slew: 36 ps at the typical corner for both registers on ``clknet_7_0__leaf``, 528 and 397 um out. The stage's ``repair_design`` works on that estimate, so it had no slew to repair. The slow edge appears only on the routed wires.

The SRAM clock pins play no part. The stage takes them off the net before the builder runs (``SRAM clock pins taken off the tree: 9``), and the builder's macro tree of ``clk_core`` (``11 sinks``) holds the 11 clock gates. The grade's ``sram_clock_feed_level`` of 2 moves the SRAM clock buffers up to the level-5 nets after the builder has run, so it does not change the clustering.

Release
-------

The release's tree has the same shape in this corner. Its level-5 and level-7 buffers stand in the same upper channel, and its leaf buffers in the lower channel hang about 320 to 575 um below them. Its clustering left 41 lone registers (640 tree sinks, 599 leaf buffers). Two of them are read registers of ``u_fbuf_next_2``, ``read_data[46]`` and ``read_data[47]`` at 407 and 379 um, and they fell on the shorter east net ``clknet_7_5__leaf_clk_core_regs``, where the final layout gives them 86 and 84 ps at the typical corner. The release's two west nets (0.204 and 0.205 pF in ``final/occ.spef``) carried leaf buffers and the SRAM clock buffer of ``u_fbuf_next_2`` but no register. So the release had the same hazard, and its lone registers happened to fall on a shorter net.

After the second round
----------------------

The round's buffers took the registers off the long nets, but the nets themselves stayed. On ``eco2.odb`` with ``eco2.after.spef``, the far inputs of ``clknet_7_0__leaf`` (leaf buffers and the new ``sg13g2_buf_8``) see 160 to 177 ps at the typical corner, and those of ``clknet_7_1__leaf`` 206 to 217 ps. These are buffer inputs, not register clock pins. The seven leaf buffers on the two nets drove 47 clock pins after the tree.

Proposed change for the next build
----------------------------------

We propose one step in ``flow/cts.tcl``, right after ``clock_tree_synthesis`` and ahead of the SRAM clock step. No change was made to the grade's released build or its scripts.

- Every register clock pin that hangs on a tree net above the leaves joins the nearest leaf buffer of the same tree that has fewer than ``clock_max_fanout`` loads within ``clock_cluster_diameter``. A register with no such leaf gets a ``sg13g2_buf_8`` beside it, as the second round does now. The step logs how many it moved and buffered.

This puts every register at the depth of its neighbours and off the level-7 wires. Because it runs before the clock gate delay, the repairs and hold repair, the tree that those steps and the router see is the final one, and the ECO round would no longer need to change clock arrival after routing. On ``cts.odb`` a dry run of the search found a leaf with room within 60 um for 39 of the 66 lone registers, among them four of the five: ``read_data[7]`` to ``clkbuf_leaf_674`` (57 um), ``[18]`` to ``clkbuf_leaf_3`` (52 um), ``[28]`` to ``clkbuf_leaf_672`` (31 um) and ``[44]`` to ``clkbuf_leaf_655`` (31 um). ``read_data[23]`` (77 um) would get its own buffer.

We would not change the clustering settings for this. A larger diameter, or automatic clustering as ``CTS-0205`` suggests, changes every cluster and the insertion, skew and hold figures that the grade's closure settled on, and a sink can still be left alone wherever the curve leaves it. The second round's far clock pin rule stays as a backstop.

The step does not shorten the level-7 nets into the lower channel, whose leaf buffer inputs would still see about 160 to 270 ps. A repeater where each such net enters the channel, or a tree root for the channel itself, would fix that, and needs its own trial.

Not checked
-----------

- The builder's branch point legalization was not traced with its debug output. That needs the tree rebuilt from a copy of ``placed.odb``, which was not run. The buffer positions above are those that ``cts.odb`` holds.
- The proposed step was neither written nor run. Its dry run only searched ``cts.odb`` for leaf buffers with room.
- Slews were computed at the typical corner only, in our own session, not by sign-off. The slow and fast corners were not computed.
- The release's leaf buffer input slews on its two long west nets were not computed.
- The query scripts were one-off and are not in the repository.
