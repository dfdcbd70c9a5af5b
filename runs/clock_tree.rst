Clock tree
==========

The clk_dsp tree is built by ``flow/cts.tcl`` on the placed database, with
the fifteen regional gates fixed in a cluster about 55 um north of the
clk_dsp pin by the floorplan. The trunk runs from the pin buffer through the
scan clock mux and two trunk buffers to the gates and the always-on branch.
Each leaf gets its own tree from ``clock_tree_synthesis -clk_nets``, and
delay pads between the gate and its leaf driver bring the leaves to one
insertion target. Figures are at SS from ``make clock-report`` unless a run
log is named.

First tree, LVT clock cells
---------------------------

The first tree used LVT clock cells, with the gate driving its leaf tree
directly. A walk of the clock path to the latest SRAM in lane 0 gave these
arrivals (estimated wires, SS)::

     29.2  clock_port_buffer_clk_dsp/Y
     97.2  u_clock_mux_dsp/u_mux/Y          AO22x2 RVT driving the trunk wire
    157.0  clock_trunk_cluster/Y
    224.4  g_lane[0].u_gate_lane/u_icg/GCLK  ICGx2 LVT driving 75 um to its tree
    295.6  clkbuf_0_clk_lane[0]/Y
    393.5  clkbuf_leaf_4_clk_lane[0]/Y
    414.1  g_lane[0].u_lane/u_filter_q/u_sram/g_macro.u_macro/clk

The trunk alone took 224 ps against 160 ps, and the insertion delay 414 ps
against 350 ps. Delay pads placed right at the gate output also changed the
gate's own load, so one pad moved a leaf by anything from 1 to 24 ps, and
two rounds of padding ended with leaves spread from -7 to +937 ps of the
target.

Second tree, SLVT trunk and leaf drivers
----------------------------------------

The trunk and the leaf trees were changed to SLVT cells, a buffer was added
right behind the mux, and each gate now drives one leaf driver beside it.
The pads go between the gate and its leaf driver, where each stage sees the
same small load. The pad rounds were followed by a trim that tries four
sizes for the first pad of every padded leaf. From ``build/flow/logs/cts.log``::

    insertion target 305.9 ps
      clock_always_on_1_out            final mean  302.2 ps  off target by  -3.7 ps
      clk_window_q                     final mean  312.7 ps  off target by   6.8 ps
      clk_lane\[3\]                    final mean  295.0 ps  off target by -10.9 ps

.. list-table:: Clock report on the tree database (6_cts.odb, placement estimate)
   :header-rows: 1

   * - Target
     - SS
     - FF
     - Limit
   * - Insertion delay
     - 332.3 ps
     - 232.6 ps
     - 350 ps
   * - Skew over all flops and SRAMs
     - 53.3 ps
     - 52.4 ps
     - 80 ps
   * - Trunk to the latest gate output
     - 158.1 ps
     - 99.8 ps
     - 160 ps
   * - Gate matching
     - 35.2 ps (miss)
     - 17.5 ps
     - 25 ps
   * - SRAM lead
     - -18.0 ps
     - -14.1 ps
     - 20 ps
   * - Port registers from their mean
     - 21.2 ps (miss)
     - 25.2 ps (miss)
     - 15 ps
   * - Gated-flop share
     - 82.4%
     - 82.4%
     - 80%

Two causes remain. The leaf of lane 0 was the latest and got no pad, so its
gate drives the large leaf driver and its output comes 33 ps after the other
gates', and the always-on branch's two buffers end 19 ps after them. The
report also estimates clock wires at the platform's default resistance,
while the tree was balanced with M5's, so the always-on leaf, whose wires are
long, reads 14 ps earlier in the report than in the balancing. The next tree
gives every leaf at least one pad and the always-on branch one buffer.

Repair after the tree inserted 1,921 hold buffers and left a setup WNS of
-17.3 ps at SS (``u_ted/power[35]``) and a hold WNS of +6.9 ps.

Third tree, a pad on every leaf
-------------------------------

The target was raised by one pad stage (16 ps) so that every gate drives a
pad, and the always-on branch kept one buffer. The stage ran at 6 threads in
a scratch folder on the same placed database.

.. list-table:: Clock report on the third tree (placement estimate)
   :header-rows: 1

   * - Target
     - SS
     - FF
     - Limit
   * - Insertion delay
     - 343.9 ps
     - 241.6 ps
     - 350 ps
   * - Skew over all flops and SRAMs
     - 58.3 ps
     - 50.5 ps
     - 80 ps
   * - Trunk to the latest gate output
     - 127.8 ps
     - 87.6 ps
     - 160 ps
   * - Gate matching
     - 5.9 ps
     - 5.3 ps
     - 25 ps
   * - SRAM lead
     - -18.0 ps
     - -14.1 ps
     - 20 ps
   * - Port registers from their mean
     - 17.9 ps (miss)
     - 18.1 ps (miss)
     - 15 ps
   * - Gated-flop share
     - 82.4%
     - 82.4%
     - 80%

Gate matching is met, and the trunk is 30 ps shorter, since no gate drives a
leaf driver directly any more. The insertion delay rose by the pad stage and
keeps 6 ps of margin. The port registers still miss, because the balance
uses a different wire estimate from the report's.

Fourth tree: smaller clusters, leaf drivers at the gates, SRAM clock buffers
----------------------------------------------------------------------------

The first whole sign-off run failed clock-pin slew at TT (193 of 4,573 pins
over 60 ps, worst 96 ps). A TT reading of that database's clock nets
(signoff's own TT parasitics, every clock net with its driver, sink count,
worst load slew and spread) showed three causes:

- Every net over 80 ps carried 31 sinks: a cluster of 30 flops and the SRAM
  clock pin hung on it, which alone loads 25 fF.
- Clusters of 30 flops spread over up to 99 um reached 65 ps with flops
  alone.
- The tree builder had moved each leaf driver to its tree's new root, so the
  gate's last small pad drove up to 95 um of wire (67 ps at TT).

flow/cts.tcl of commit e7a73c5 builds leaf clusters of 20 sinks within
35 um, puts each leaf driver back beside its gate after the tree is built
(the large driver now drives the long wire), gives each SRAM clock its own
buffer beside the leaf buffer that it matches, fed from the same net, and
sizes up any tree buffer whose loads see more than 50 ps at SS on placement
parasitics (8, then 2 buffers; 60.4 ps worst left on buffers already at
their largest size). The run was built in a scratch folder at 6 threads for
the tree and global route, and routed at 12 threads.

Global route: 0 overflow, 20.2% usage, setup WNS -9.4 ps, hold WNS +6.9 ps
after repair. Detailed route: 0 violations. Setup WNS after the Vt recovery
(12,708 cells to LVT, SLVT 7.09%): +0.6 ps at SS on the flow's extraction.

.. list-table:: make clock-report on the routed database before the ECO (extracted)
   :header-rows: 1

   * - Target
     - SS
     - FF
     - Limit
   * - Insertion delay
     - 270.2 ps
     - 180.1 ps
     - 350 ps
   * - Skew over all flops and SRAMs
     - 32.9 ps
     - 23.7 ps
     - 80 ps
   * - Trunk to the latest gate output
     - 118.1 ps
     - 77.5 ps
     - 160 ps
   * - Gate matching
     - 5.0 ps
     - 3.4 ps
     - 25 ps
   * - SRAM lead
     - -7.5 ps
     - -4.0 ps
     - 20 ps
   * - Port registers from their mean
     - 8.9 ps
     - 9.5 ps
     - 15 ps
   * - Gated-flop share
     - 82.4%
     - 82.4%
     - 80%

Against the third tree on its routed database, insertion fell from 328.9 to
270.2 ps and skew from 57.2 to 32.9 ps at SS, since no leaf buffer carries
an SRAM any more and the long wires from the gate cluster are driven by the
leaf drivers.

Picture of the signed-off tree
------------------------------

``make clock-picture`` draws the clk_dsp tree of ``build/flow/final.def``
of the clean-checkout rebuild (runs/rebuild.rst), the DEF written with its
``final.odb`` by the flow of commit 16980b0, with commit 16980b0 checked
out. The script (``scripts/clock_picture.py``, KLayout) walks the
nets from the clk_dsp pin and finds 4 trunk cells, 45 cells in the gate cluster, 16 leaf
drivers and 377 leaf cells above 4,521 clock pins (4,501 flops and 20
SRAMs). Clock wires and cells are coloured by level:

.. list-table::
   :header-rows: 1

   * - Colour
     - Level
   * - red
     - trunk: pin buffer, scan clock mux, trunk root and cluster buffers
   * - orange
     - gate cluster: the fifteen gates, their delay pads and the always-on buffer
   * - green
     - leaf drivers and the wires they drive out to the regions
   * - light blue, cells dark blue
     - leaf trees down to the flops and SRAM clock pins

Everything else is dimmed: the macros are grey, and the cell area and the
signal wires on M4 to M6 are light grey. Vias are not drawn. The framed gate
cluster is repeated five times enlarged at the right, where each gate can be
seen with its pads and its leaf driver beside it.

.. image:: clock_tree.png
   :alt: clk_dsp tree of the signed-off layout, coloured by level
