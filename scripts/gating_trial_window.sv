module gating_trial_window;
    timeunit 1ns;
    timeprecision 1ps;

    real from_ns = -1.0;
    real to_ns = -1.0;
    string vcd = "window.vcd";

    initial begin
        void'($value$plusargs("from_ns=%f", from_ns));
        void'($value$plusargs("to_ns=%f", to_ns));
        void'($value$plusargs("vcd=%s", vcd));
        if (from_ns < 0.0 || to_ns <= from_ns) begin
            $display("WINDOW FAIL: +from_ns and +to_ns must give a window, got %f to %f", from_ns, to_ns);
            $finish;
        end
        #(from_ns);
        $display("WINDOW OPEN %0.3f ns", $realtime);
        $fflush;
        $dumpfile(vcd);
        $dumpvars;
        #(to_ns - from_ns);
        $dumpflush;
        $display("WINDOW CLOSED %0.3f ns", $realtime);
        $fflush;
        $finish;
    end

    // progress, so that a slow run can be judged early
    initial forever begin
        #100000;
        $display("AT %0.0f ns", $realtime);
        $fflush;
    end
endmodule

bind craterlet_tb gating_trial_window window ();
