diff --git a/rtl/core_regs.sv b/rtl/core_regs.sv
index 4ece105..fdeda9b 100644
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -232,19 +232,19 @@ module core_regs (
             realigns <= '0;
         end else begin
             if (write && reg_addr == ADDR_INGRESS_OVERFLOWS) begin
-                ingress_overflows <= '0;
+                ingress_overflows <= 16'(overflow_event);
             end else if (overflow_event && ingress_overflows != 16'hFFFF) begin
                 ingress_overflows <= ingress_overflows + 1'b1;
             end
 
             if (write && reg_addr == ADDR_EGRESS_UNDERRUNS) begin
-                egress_underruns <= '0;
+                egress_underruns <= 16'(underrun_event);
             end else if (underrun_event && egress_underruns != 16'hFFFF) begin
                 egress_underruns <= egress_underruns + 1'b1;
             end
 
             if (write && reg_addr == ADDR_REALIGNS) begin
-                realigns <= '0;
+                realigns <= 16'(realign_start);
             end else if (realign_start && realigns != 16'hFFFF) begin
                 realigns <= realigns + 1'b1;
             end
@@ -261,7 +261,7 @@ module core_regs (
     always_comb begin
         case (reg_addr)
             ADDR_ID: read_value = 16'h5643;
-            ADDR_VERSION: read_value = 16'h0100;
+            ADDR_VERSION: read_value = 16'h0101;
             ADDR_CONTROL: read_value = {14'd0, control};
             ADDR_STATUS: read_value = status;
             ADDR_REFUSED: read_value = {4'd0, refused};
diff --git a/tb/craterlet_tb.sv b/tb/craterlet_tb.sv
index 4f4239d..4a18038 100644
--- a/tb/craterlet_tb.sv
+++ b/tb/craterlet_tb.sv
@@ -319,8 +319,10 @@ module craterlet_tb;
         return longint'($floor((when / SYS_HALF + 1.0) / 2.0));
     endfunction
 
-    // core_held stops core_clk low and keeps its phase for the restart
-    bit core_held = 0;
+    // core_held stops core_clk low and keeps its phase for the restart. core_restart_at
+    // stops it at its next falling edge and restarts it with a rising edge at that time
+    bit      core_held = 0;
+    realtime core_restart_at = 0;
 
     initial begin
         #1;
@@ -328,6 +330,11 @@ module craterlet_tb;
         forever begin
             #(core_period / 2.0);
             if (core_clk || !core_held) core_clk = ~core_clk;
+            if (!core_clk && core_restart_at > 0) begin
+                wait_until(core_restart_at);
+                core_restart_at = 0;
+                core_clk = 1'b1;
+            end
         end
     end
 
@@ -1143,7 +1150,7 @@ module craterlet_tb;
         power_up();
 
         // reset values and register access
-        reg_check(VERSION, 16'hFFFF, 16'h0100, "version");
+        reg_check(VERSION, 16'hFFFF, 16'h0101, "version");
         reg_check(CONTROL, 16'hFFFF, 16'h0000, "control reset value");
         reg_check(REFUSED, 16'hFFFF, 16'h0000, "refused reset value");
         reg_check(INGRESS_OVERFLOWS, 16'hFFFF, 16'h0000, "ingress overflows reset value");
@@ -1162,7 +1169,7 @@ module craterlet_tb;
         reg_write('h0E, 16'hFFFF);
         reg_write('h7F, 16'hFFFF);
         reg_check(ID, 16'hFFFF, 16'h5643, "identity after a write");
-        reg_check(VERSION, 16'hFFFF, 16'h0100, "version after a write");
+        reg_check(VERSION, 16'hFFFF, 16'h0101, "version after a write");
         reg_check(BIST_STATUS, 16'hFFFF, 16'h0000, "BIST_STATUS after a write");
         reg_check('h0E, 16'hFFFF, 16'h0000, "undefined address 0x0E");
         reg_check('h0F, 16'hFFFF, 16'h0000, "undefined address 0x0F");
@@ -1690,6 +1697,167 @@ module craterlet_tb;
         power_up();
         bring_up(MAP_FULL, 8'h96, 12'h100);
         for (int k = 0; k < 3; k++) core_stop(stop_cycles + k);
+        counter_races();
+    endtask
+
+    // counter trials
+    localparam int TRIAL_PULSE = 200;
+    localparam int TRIAL_DISPLACE = 100;
+    localparam int TRIAL_STOP = 300;
+    localparam int TRIAL_HOLD = 64;
+    localparam int SWEEP = 64;
+    localparam int SWEEP_END = SWEEP + 240;
+    localparam int ACCESS_NONE = 0;
+    localparam int ACCESS_READ = 1;
+    localparam int ACCESS_WRITE = 2;
+
+    task automatic spi_start_at(input realtime when);
+        wait_until(when);
+        if (spi_free_at > $realtime) fail($sformatf("bench: SPI access planned at %0.3f ns but the port is busy", when));
+    endtask
+
+    // one trial from a chip reset. core_clk stops through the reset and restarts 2.5 ns
+    // after a rising sys_clk edge, so each trial repeats the last with only the access
+    // moved. Its request edge comes half a core period after core edge s, counted from
+    // the first one after the event (the restart, where core_clk is stopped)
+    task automatic counter_trial(input int address, input int access, input int s,
+                                 output logic [15:0] value, output logic [15:0] settled);
+        longint  base;
+        longint  pulse;
+        longint  stop;
+        realtime start;
+        realtime origin;
+        realtime request;
+
+        rst_n = 1'b0;
+        base = bus_cycle + 8;
+        start = edge_time(base) + 2.5;
+        core_restart_at = start;
+        wait_until(edge_time(base) - 3.0);
+        rst_n = 1'b1;
+        chip_reset_state();
+        spi_free_at = $realtime + 5.0;
+
+        pulse = base + TRIAL_PULSE;
+        placed_pulse = pulse;
+        stop = pulse + TRIAL_STOP + (address == EGRESS_UNDERRUNS ? LATENCY : 0);
+        if (address == REALIGNS)
+            origin = start + core_period * $ceil((edge_time(pulse + TRIAL_DISPLACE) - start) / core_period);
+        else
+            origin = edge_time(stop + TRIAL_HOLD) + 2.5;
+
+        fork
+            begin
+                wait_until(edge_time(pulse) + 1.0);
+                if (address == REALIGNS) begin
+                    placed_pulse = pulse + TRIAL_DISPLACE;
+                end else begin
+                    wait_until(edge_time(stop) + 1.0);
+                    core_restart_at = origin;
+                end
+            end
+            begin
+                value = 'x;
+                request = origin + (s + 0.5) * core_period;
+                if (access == ACCESS_READ) begin
+                    spi_start_at(request - SPI_EDGE_7);
+                    reg_read(address, value);
+                end
+                if (access == ACCESS_WRITE) begin
+                    spi_start_at(request - SPI_EDGE_23);
+                    reg_write(address, 16'h0000);
+                end
+                spi_start_at(origin + (SWEEP_END + 0.5) * core_period - SPI_EDGE_7);
+                reg_read(address, settled);
+            end
+        join
+    endtask
+
+    // reads at rising offsets find s*, the first that sees the final count, so the last
+    // event is counted on the edge where a write at s* - 1 takes effect. That write must
+    // leave 1, and a write at s* must leave 0
+    task automatic counter_race(input int address, input string name, input int first);
+        logic [15:0] value;
+        logic [15:0] settled;
+        logic [15:0] count;
+        logic [15:0] previous;
+        int          crossing;
+        string       sweep;
+
+        counter_trial(address, ACCESS_NONE, 0, value, count);
+        if (count == 0) begin
+            fail($sformatf("%s: no event in the counter trial", name));
+            return;
+        end
+
+        crossing = -1;
+        previous = 16'h0000;
+        sweep = "";
+        for (int s = first; s < first + SWEEP && crossing < 0; s++) begin
+            counter_trial(address, ACCESS_READ, s, value, settled);
+            sweep = {sweep, $sformatf(" %0d", value)};
+            if (settled !== count)
+                fail($sformatf("bench: %s trial not repeatable, %0d then %0d events", name, count, settled));
+            if (s == first && value >= count) begin
+                fail($sformatf("bench: %s already reads %0d at offset %0d", name, value, s));
+                return;
+            end
+            if (value === count) begin
+                crossing = s;
+                if (previous != count - 1)
+                    fail($sformatf("bench: %s steps from %0d to %0d in one core cycle", name, previous, count));
+            end else begin
+                if (value > count || value < previous)
+                    fail($sformatf("bench: %s reads %0d at offset %0d after %0d, final count %0d", name, value, s,
+                                   previous, count));
+                previous = value;
+            end
+        end
+        if (crossing < 0) begin
+            fail($sformatf("bench: %s never reached %0d in %0d offsets", name, count, SWEEP));
+            return;
+        end
+
+        counter_trial(address, ACCESS_WRITE, crossing - 1, value, settled);
+        if (settled !== 16'h0001)
+            fail($sformatf("%s: an event in the cycle of the clearing write leaves 0x%04h, expected 0x0001",
+                           name, settled));
+        counter_trial(address, ACCESS_WRITE, crossing, value, settled);
+        if (settled !== 16'h0000)
+            fail($sformatf("%s: a clearing write after the last event leaves 0x%04h, expected 0x0000",
+                           name, settled));
+        note($sformatf("%s settles at %0d and reads%s from offset %0d, so s* is %0d", name, count, sweep,
+                       first, crossing));
+    endtask
+
+    // the trials leave the line bus undefined, so a plain chip reset ends them
+    task automatic counter_races();
+        realtime release_time;
+        longint pulse;
+        disturb_begin();
+        unchecked = 1;
+        pulses_held = 1;
+        counter_race(REALIGNS, "REALIGNS", -2);
+        counter_race(INGRESS_OVERFLOWS, "INGRESS_OVERFLOWS", 0);
+        counter_race(EGRESS_UNDERRUNS, "EGRESS_UNDERRUNS", 0);
+
+        rst_n = 1'b0;
+        quiet_from = cycle_at($realtime) + 4;
+        quiet_until = 0;
+        #200.0;
+        unchecked = 0;
+        release_time = $realtime;
+        rst_n = 1'b1;
+        chip_reset_state();
+        realigns_expected = 0;
+        quiet_until = cycle_at(release_time);
+        spi_free_at = release_time + 5.0;
+        pulses_held = 0;
+        pulse = bus_cycle + 300;
+        placed_pulse = pulse;
+        disturb_end(pulse);
+        wait_recovered("the counter trials");
+        wait_line_frames(1);
     endtask
 
     // distance to the nearest sys_clk edge, or to the nearest rising one
