Clock tree trial on the slice
=============================

The placed slice of the clean checkout (commit ``f4d4b9b``) was taken one
step further, through the flow's clock tree stage with
``flow/htr_slice/config.mk`` on 6 threads, to see what the next stage meets.

The tree was built in 8 seconds (347 delay buffers inserted for balancing),
but the stage stopped in the legalization that follows the tree::

    [ERROR DPL-0036] Detailed placement failed.
    Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

The cells that could not be placed are clock buffers of the lanes and the
allocator (``clkbuf_leaf_*_g_lane[*].u_lane/...``, ``clkbuf_*_u_alloc/...``).
The lane region is an exclusive region (``flow/htr_slice/macros.tcl``), and
the tree builder's new buffers belong to no group, so every buffer that
drives the lanes' registers lands in a region that refuses it. The
``region_cells.tcl`` hook, which adds new cells to the region's group, runs
before detailed placement of the placement stage but not inside the clock
tree stage.

The next run must let the tree's buffers into the region before the tree
stage legalizes, for example by adding the new clock buffers to the group
in a hook of the tree stage, or by making the region a guide rather than a
fence. No insertion delay, skew or hold figure exists yet.
