Run T5: enable trees held from repair
=====================================

Working tree after run T4, with the outline fixed at RTL freeze (the same
numbers that the computation gave, so the floorplan did not change) and one
flow change: the scan enable and test_mode trees, their buffers and nets, and
the two port nets were marked do-not-touch when the stitch built them, and the
repeaters that placement's repair had left on the port nets were removed.

The routed figures: setup +15.1 ps at SS, hold +8.6 ps at FF, clk 275.9 ps
insertion and 31.7 ps skew at SS, 118,660 cells, no overflow, no router DRC.
The flow's own limit report of the routed database showed 30 slew misses::

    scan_enable_1_19_buffer/A             320.00  684.06 -364.06 (VIOLATED)
    scan_enable_1_1_buffer/A              320.00  682.20 -362.20 (VIOLATED)

20 on the top level of the scan enable tree, 9 on the top of the test_mode
tree and the scan_en port itself. Diagnosis: the tree's top level hung
directly on the port, so one net crossed the die to 20 buffers, driven only
by the SoC's driver that the SDC models (a BUFx4). Repair used to hide this
by buffering the net; now it may not. The next run puts a BUFx12f at each
port and groups the upper levels eight to a BUFx8, so no net of the tree
spans more than an eighth of the loads of the level above. Sign-off was not
run on T5.
