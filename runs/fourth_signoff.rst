Fourth full sign-off run: ECO on the routed design
==================================================

The third run's build was taken on through the two ECO stages and then
through final netlists, parasitics and the GDS again, with the flow of
c8a6ffb. The stages up to detailed routing were unchanged, so ``make`` left
them as built. ``signoff run signoff/craterlet.toml -j 8 --record`` ran on a
clean clone of c8a6ffb.

The shift-mode stage read the routed design's own extraction (nominal RC) and
found 33 hold endpoints under its 0.1 ns margin, the worst at -0.115 ns. It
added 23 hold buffers, took out 51 decap cells beside them, moved only the new
cells and routed 223 nets again. The functional stage found 8 setup endpoints
under its 0.45 ns margin, resized 3 cells and swapped the pins of one, and
routed 8 nets again. Both routes ended with 0 violations. After them the
flow's own slow-corner report read core_clk at +0.525 ns.

Two attempts did not work and are left out of the flow. A diode round after
the ECO's detailed routing kept one antenna violation through two rounds, and
each round routed the whole die again (12 minutes). Antenna repair on the new
global routes before detailed routing moved wires enough that the router
stopped with DRT-1231 (a pin without an access point). The setup margin was
first 0.1 ns, at which the functional stage found nothing to repair, because
the flow's extraction read the worst path at +0.348 ns where sign-off had read
-0.024. The shift-mode stage was not run again after that margin change, since
that mode does not read it: its stamp was written by hand for the new inputs,
so a clean build repeats the stage.

The verdict was SIGNOFF FAIL on one antenna net: 26 checks passed, antenna
failed, and mutants and routing stayed open on their pending rows.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
     fail nets: 1 nets break an antenna rule: u_core.u_tsi_b.dout[71] on Metal3
          at _12076_/A (ratio 249.94, at most 200.00)
   OPEN  routing      5 of 6 items passed (top_layer, the ports on their bond pads)
   OPEN  mutants      1 of 2 items passed (all: 25 of 30 caught, 85% needed)

That net was routed again by the shift-mode stage, and the flow's own antenna
report after the stage shows the same violation (cumulative ratio 252.8).
The antenna item is listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - This run
   * - Setup slack, slow corner, worst of func and bist
     - -0.024 ns
     - +0.187 ns (same path, ingress FIFO read pointer to lane B's write)
   * - Hold slack, fast corner, worst of all modes
     - -0.065 ns (shift)
     - +0.123 ns
   * - Port skew, bus_clk, slow (limit 0.5 ns)
     - 0.330 ns
     - 0.328 ns
   * - Port skew, core_clk in shift mode, slow (limit 1.2 ns)
     - 0.725 ns
     - 0.723 ns
   * - Clock-pin slew at typical (limit 150 ps)
     - 78.9 ps
     - 78.9 ps
   * - Static drop, VDD and VSS (limit 1.6%)
     - 0.52%, 0.64%
     - 0.52%, 0.65%
   * - Power at the peak workload, slow corner
     - 56.7 mW
     - 56.7 mW
   * - DRC with density, LVS
     - 0, 23 of 23
     - 0, 23 of 23
   * - Gate-level runs, synthesized and final netlists
     - 18 of 18
     - 20 of 20 (with ``test=reset_fp``)
   * - Cell area, placed cells
     - 347,909 um2, 19,126
     - 348,294 um2, 19,149

The project's own checks (``make own-checks`` and ``make own-checks-bad``)
ran on this build and passed. The scan shift simulation shifted through
chains of 1,257 and 1,258 flip-flops on the final netlist with no wrong bit.
No control output was unknown after reset in the four-state runs of the RTL,
the synthesized and the final netlist. Spare cells are 2.01% of 18,436
instances, farthest cell 125.2 um. Decap covers 77.9% of the empty row area.
No cell, wire or strap lies in the keep-out, no signal wire is above Metal5,
and the 62 port pins above Metal5 are all on their own bond pads. Every bad
input failed its check.

The routed layout, with the keep-out empty at the core's south-east corner:

.. image:: craterlet_routed.png
