Runs
====

Each row is a run that decided something. Times are slow-corner figures with
5% derates and 3% setup uncertainty. Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Standard-cell area (um2)
   * - Trial synthesis, ``FIFO_DEPTH`` 16 (trial_synthesis)
     - 9187e4c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 146,187
   * - Trial synthesis, ``FIFO_DEPTH`` 32 (trial_synthesis)
     - 9187e4c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 192,588
   * - Placement at 133 MHz (placement)
     - 91edc6e
     - detailed placement
     - +0.124
     - 0
     - not timed
     - not routed
     - not run
     - 264,053
   * - First full sign-off (first_signoff)
     - 6c9f3f4
     - GDS, sign-off partly reported
     - -0.064 (signoff, extracted)
     - -0.069
     - -0.045 (shift, fast)
     - 0
     - 0 router markers, kit DRC not yet reported
     - 315,368
   * - Second full sign-off (second_signoff)
     - 86703b1 with the flow changes listed there, RTL of d3aaa4f
     - GDS, sign-off complete
     - -0.027 (signoff, extracted)
     - -0.027
     - +0.0006 (shift, typical)
     - 0
     - 0 (kit DRC with density)
     - 370,314
   * - Third full sign-off (third_signoff)
     - 308fb48, RTL of d3aaa4f
     - GDS, sign-off complete
     - -0.024 (signoff, extracted)
     - -0.024
     - -0.065 (shift, fast)
     - 0
     - 0 (kit DRC with density)
     - 347,909
   * - Fourth full sign-off, ECO on the routed design (fourth_signoff)
     - c8a6ffb, RTL of d3aaa4f
     - GDS, sign-off complete
     - +0.187 (signoff, extracted)
     - 0
     - +0.123
     - 0
     - 0 (kit DRC with density); 1 antenna net
     - 348,294
   * - Trial run on the pad-limited die (fifth_signoff, Trial run)
     - 4608a1b, RTL of 860be0a
     - GDS, sign-off complete
     - +0.070 (signoff, extracted)
     - 0
     - +0.115
     - 0
     - 17 (6 TV2.a, 10 TV2.b, 1 M4Fil.h); slew and fanout misses
     - 349,756
   * - Fifth full sign-off, pad-limited die (fifth_signoff)
     - c757bf0, RTL of 860be0a
     - GDS, sign-off complete, SIGNOFF OPEN on the routing tool item
     - +0.035 (signoff, extracted)
     - 0
     - +0.104
     - 0
     - 0 (kit DRC with density); 0 antenna nets
     - 347,851
   * - Sixth full sign-off, pad order and supply links (sixth_signoff)
     - 20eefdb, RTL of 860be0a
     - GDS, sign-off complete, SIGNOFF OPEN on the routing tool item
     - +0.135 (signoff, extracted)
     - 0
     - +0.106
     - 0
     - 0 (kit DRC with density); 0 antenna nets
     - 348,062
   * - Release 1.0 (release_1_0)
     - f6ba9c1, RTL of 860be0a
     - GDS, sign-off complete, SIGNOFF OPEN on the routing tool item, views
     - +0.135 (signoff, extracted)
     - 0
     - +0.106
     - 0
     - 0 (kit DRC with density); 0 antenna nets
     - 348,062
   * - Release 1.1, metal-only ECO on 1.0 (release_1_1)
     - 1b53e1a, RTL of 860be0a with eco/eco1.patch
     - 1.0 rebuilt and signed off, ECO, GDS, sign-off of both levels complete, SIGNOFF OPEN on the routing tool item at each, views
     - +0.135 (signoff, extracted)
     - 0
     - +0.106
     - 0
     - 0 (kit DRC with density); 0 antenna nets
     - 348,062
   * - Power baseline, 1.1's final database on the peak window (power_baseline)
     - 7ef0cc7, database of the release 1.1 run
     - power and static drop only; logic 27.320 mW, total 81.955 mW, drop 0.732%
     - 
     - 
     - 
     - 
     - 
     - 348,062
   * - Release 1.1 rebuilt from b88987b (release_1_1_rebuild)
     - 5ab130f, building b88987b
     - both levels signed off again, SIGNOFF OPEN on the routing tool item at each; 32 figures equal to the records
     - +0.135 (signoff, extracted)
     - 0
     - +0.106
     - 0
     - 0 (kit DRC with density); 0 antenna nets
     - 348,062
   * - Release 1.2, first full run (release_1_2_first_run)
     - 99a8e4c, design b2b7e08, flow 61e9ad7
     - GDS, sign-off complete, SIGNOFF FAIL on setup, one slew and the logic-power goal (21.637 mW against 20.49)
     - -0.127 (signoff, extracted)
     - -0.229
     - +0.066
     - 0
     - 0 (kit DRC with density); 0 antenna nets
     - 347,525
   * - Release 1.2, release run from a clean checkout (release_1_2_release_run)
     - f803ed2
     - GDS, sign-off complete, SIGNOFF FAIL on the port-register skew of bus_clk (0.691 ns against 0.5), routing tool item open; logic power 16.284 mW
     - +0.046 (signoff, extracted)
     - 0
     - +0.034
     - 0
     - 0 (kit DRC with density); 0 antenna nets
     - 327,214
   * - Gating trial, 1.1 function against 1.2 through one flow (gating_trial)
     - flow of 6770cfc with the ungated-leaf balancing step, ungated RTL of d0cbe28
     - tree stage; logic power 25.130 mW ungated, 18.966 mW gated (typical, peak window, placement parasitics; combinational part estimated)
     - +0.066 (gated, tree stage, estimated)
     - 0
     - +0.101
     - not routed
     - not run
     - 283,484 (gated, tree stage)
   * - Release 1.2, clock balance run (release_1_2_skew_run)
     - 6ead350, main-tree build
     - GDS, sign-off complete, SIGNOFF FAIL on clocks: bus_clk port skew fixed (0.178 ns), core_clk shift port skew 1.216 ns against 1.2 (now pending); logic power 16.470 mW
     - +0.120 (signoff, extracted)
     - 0
     - +0.051
     - 0
     - 0 (kit DRC with density); 0 antenna nets
     - 329,185
   * - Release 1.2, reset mend run (release_1_2_reset_run)
     - 27556aa, clean clone brought forward in place
     - GDS, sign-off complete, SIGNOFF FAIL on clocks, open with updated pending: clock slew 168.5 ps on 2 pins, core_clk shift port skew 1.268 ns; reset mends laid out; logic power 16.812 mW
     - +0.199 (signoff, extracted)
     - 0
     - +0.050
     - 0
     - 0 (kit DRC with density); 0 antenna nets
     - 332,505
   * - Release 1.2, first layout with diodes (release_1_2_antenna_run)
     - e1d2fea and d2c9f12, main-tree build
     - GDS, sign-off complete, SIGNOFF FAIL on electrical: slew 0.655 ns on 7 A_BM pins of u_tsi_a.u_ram0 (limit 0.595), diodes legalized up to 66 um from their starts; strict antenna check 0 gates flagged
     - +0.205 (signoff, extracted)
     - 0
     - +0.050
     - 0
     - 0 antenna nets, 0 gates in the strict check
     - 341,390
   * - Release 1.2, antenna run (release_1_2_antenna_run)
     - 48f630a, main-tree build, make signoff from synthesis
     - GDS, sign-off complete, SIGNOFF OPEN (clocks and the routing tool item pending): diodes at the macros, strict antenna check on the GDS 0 gates flagged; clock slew 248.7 ps on 2 pins, core_clk shift port skew 1.224 ns; logic power 16.899 mW
     - +0.133 (signoff, extracted)
     - 0
     - +0.057
     - 0
     - 0 (kit DRC with density); 0 antenna nets, 0 gates in the strict check
     - 338,863
   * - Release 1.2, tree-stage trial (release_1_2_antenna_run)
     - fbe9854 with far-register buffers at the tree stage, not committed; stages before the tree from the antenna run
     - GDS, sign-off complete, SIGNOFF FAIL on slack: clock slew and core_clk shift skew met, setup -0.347 ns on rd_binary[0] to u_tsi_b.arrival_byte[4]
     - -0.347 (signoff, extracted)
     - -0.347
     - +0.051
     - 0
     - 0 (kit DRC with density); 0 antenna nets
     - 338,880
   * - Release 1.2, first clock run (release_1_2_clock_run)
     - 32ec91e, clean clone, make signoff from synthesis
     - GDS, sign-off complete, SIGNOFF FAIL on slack and electrical: clock slew 74.0 ps and core_clk shift port skew 0.465 ns met; setup -0.127 ns on rd_binary[1] to u_tsi_b.arrival_byte[2], slew 2.636 ns on 9 scan enable pins
     - -0.127 (signoff, extracted)
     - -0.127
     - +0.081
     - 0
     - 0 (kit DRC with density); 0 antenna nets
     - 336,294
   * - Release 1.2, clock run (release_1_2_clock_run)
     - e68aa4e, clean clone, make signoff from synthesis; sign-off again at 4edfa6c on the same build
     - GDS, sign-off complete, SIGNOFF OPEN (the routing tool item): clock slew 70.7 ps, core_clk shift port skew 0.481 ns, strict antenna check 0 gates flagged; logic power 16.967 mW
     - +0.217 (signoff, extracted)
     - 0
     - +0.070
     - 0
     - 0 (kit DRC with density); 0 antenna nets, 0 gates in the strict check
     - 339,220
