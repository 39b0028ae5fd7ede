Clock tree and routing
======================

Both revisions were taken from the repaired placement (run 2) through the clock tree, timing
repair, global and detailed routing, fill and GDS, side by side with four threads each. The layout
scripts are those of commit b40422b.

Clock tree
----------

The tree builder alone, on the whole clock, could not meet the insertion limit from the corner pin
with LVT buffers:

::

   tree builder on the whole clock     latency (builder)   SS late max
   LVT, default buffers                500.6 - 522.4 ps    548.5 ps
   LVT BUFx8 to x24, root BUFx24       376.2 - 400.4 ps    420.4 ps
   SLVT BUFx12f to x24                 319.6 - 346.0 ps    363.3 ps

We then built the trunk and the H-tree by hand and let the tree builder build each tap net alone
(``-clk_nets``). That gave 209 to 399 ps and 190 ps of skew, with the free-running sinks about
150 ps early, because a listed net is built without regard to the others. The fix was to keep the
39 hand-built cells (trunk, H-tree, taps and the matching stages for free-running sinks) as they
are and run the tree builder from the port with no list. It builds only below the taps and
balances the clock-gate copies against the free-running stages.

The double-width rule on the trunk did not survive routing: the router wrote every segment as
tapered, and 78 um of minimum-width M7 cost 59 ps in the final revision. The trunk now has a
double-spacing rule only. ``-max_skew 30`` took the base skew from 56.5 to 50.5 ps.

Hold
----

Sign-off read hold at FF up to 15 ps worse than the flow on the header input registers, and shift
mode had never been repaired (``scan_in[1]`` to a scan input missed by 79 ps at SS). Both modes are
now read into every repair, with 8 ps of hold margin and 15 ps more on the header inputs. A global
margin of 15 ps instead cost 7,771 hold buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - hold buffers inserted after the tree
     - 4,472
     - 4,432
   * - global route setup / hold
     - +36.1 / +7.2 ps
     - +33.7 / +8.8 ps
   * - global route overflow (derated capacity)
     - 278 tracks on 272 edges, none short of tracks
     - 353 tracks on 345 edges, none short of tracks
   * - router markers
     - 16
     - 16
   * - flow's final setup / hold, extracted
     - +48.1 / +7.8 ps
     - +38.0 / +7.7 ps
   * - standard cells, taps aside
     - 93,215
     - 98,908
   * - SLVT share
     - 2.3%
     - 2.2%
   * - core_clk insertion / skew at SS, extracted
     - 347.9 / 50.5 ps
     - 358.6 / 46.7 ps
   * - port registers from the mean arrival
     - 21.2 ps
     - 14.8 ps
   * - run time (CTS, global route, detailed route)
     - 66, 49, 18 s
     - 117, 70, 21 s

::

   insertion by group, SS (base)     gated          free-running    SRAM clock pins
                                     306.5-347.9    297.4-340.6     303.2-339.1 ps

``signoff run --only slack,electrical`` passed on both routed revisions (36 of 36 slack items in
every mode and corner, 13 of 13 electrical items), and ``--only placement,macros,grid,routing``
passed on the routed base.

Open
----

The router leaves 16 markers on each revision, all M4 spacing between back-to-back SRAM columns,
for example (54.196, 10.8) to (54.216, 52.8) between lane 0's VNI ways 1 and 2. The columns stand
20 nm apart after snapping to the site grid, under the spacing of their edge shapes. Sign-off's
own routing check on the same database finds none. The cure is in the column placement: a pair must
abut exactly or stand one spacing apart. The drop analysis, DRC, LVS and a whole sign-off run have
not been run yet.
