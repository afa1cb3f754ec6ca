r21: a capture mux for each strobe edge, falling branches and capture muxes in the tree (trial)
===============================================================================================

r21 is a trial build of the clocking change for the clock target at the slow corner. It ran in
a working build folder at 8 threads from synthesis, first to the tree stage to judge the tree,
then to the route stage, which stopped at global route. It decided three changes and one RTL fix.

Capture muxes
-------------

On r20 the clock report measured 5.20 ns of insertion in shift at the slow corner on the read
capture registers, because the three delay cells that hold back the rising strobe branch sat
after the single capture mux, where the test clock passed them too. ``flash_phy`` now has a mux
for each strobe edge (8080b1e). The pad-side stage puts the delay cells on the strobe ahead of
the rising mux, a ``sg13g2_buf_8`` behind it and one ``sg13g2_inv_8`` behind the falling mux.

The first tree on this structure gave, at the slow corner in shift (placement estimates)::

    g0 capture_second 3.315 .. 3.329   capture_first 4.130 .. 4.152
    g1 capture_second 3.574 .. 3.590   capture_first 4.305 .. 4.333
    g1 falling-edge output registers 3.190 .. 3.425

The mux and its buffer add about 0.45 ns to a flop that hangs on a leaf, and a falling-edge
register takes the core clock pad's falling edge, which the pad passes 0.79 ns after the pin
against 0.18 ns for a rising edge (0.335 and 7.177 ns at the pad output for edges at 0 and
6.25 ns). Trunk and branch wire could not make up the difference for port B, whose pads lie
about 3.3 mm from the tree root. Two changes followed:

- the rising mux's test input joins its tap one level above the leaves, in place of a leaf
  buffer (9027077);
- in test mode the falling mux takes the port clock inverted, so ``capture_first`` shifts on the
  rising edge of its group like the flops around it (8080b1e). Its test input then hangs on the
  falling branch, whose inverting leaf makes the polarity.

Tree stage
----------

``make clock-report`` on the tree-stage database, placement estimates, with every class held to
both limits (2e67399)::

    ok func slow core pins 7296 min 2.524 mean 2.778 max 2.940 skew 0.416
    ok shift slow g0,capture pins 16 min 3.109 mean 3.155 max 3.199 skew 0.089
    ok shift slow g0,fall pins 23 min 3.190 mean 3.218 max 3.256 skew 0.065
    ok shift slow g1 pins 2309 min 2.681 mean 2.818 max 3.101 skew 0.420
    ok shift slow g1,capture pins 16 min 3.339 mean 3.380 max 3.418 skew 0.079
    ok shift slow g1,fall pins 23 min 3.263 mean 3.384 max 3.444 skew 0.181

Every group and class met 3.5 ns and 0.6 ns at slow, typical and fast. The margin at slow is
56 ps on the falling-edge flops of g1 and 82 ps on the capture registers of g1, both on port B.
Func setup after the tree's repair read -0.401 ns at slow with both corners in one session. The
read window was recomputed on this database at three corners (Design review, row 24).

Route stage
-----------

Global route had no gcell over. Setup was -1.918 ns before the repair at global route and
-1.041 ns after it, and the stage stopped on its floor::

    [ERROR FLW-0141] setup slack -1.041 ns at global route is below -1.0 ns

The worst path was a recovery check at the slow corner from ``u_flash_reset_sync/stage2`` to
``u_flash_phy_a/re_n_launch``, a falling-edge register, half a flash period after the release.
Its reset passed seven ``sg13g2_dlygate4sd3_1`` cells (4.6 ns) on the shared flash reset tree.
The interface hold stage had put them there for removal at the fast corner into
``capture_second``, whose clock is the returned strobe, up to 7 ns behind ``flash_clk``. On
r20 the capture registers reached the reset tree from where global placement had left them,
before the pad-side stage moved them, and the longer wire served as the delay. Since f8d443d the
stitching places them at their pads before repair, and the tree reaches them quickly.

Nothing reads the capture registers outside a read cycle, so they lost their reset (64af05e),
and the removal check into the strobe domain with it. The bench and the RTL reset check pass.

Not run
-------

Detailed routing, the ECO and the sign-off were not run on r21. The release build of 64af05e
is the next run.
