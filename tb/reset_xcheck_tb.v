// Four-state reset bench: no unknown control output once both resets have been applied
`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam CLK_PERIOD = 1.04;
    localparam FILL_PERIOD = 1.25;
    localparam RESET_EDGES = 8;
    localparam RAYS = 6;
    localparam TIMEOUT = 4000;

    reg clk = 1'b0;
    reg clk_fill = 1'b0;
    reg rst_n = 1'b0;
    reg rst_fill_n = 1'b0;

    reg ray_valid = 1'b0;
    reg [127:0] ray_data = 128'd0;
    wire ray_ready;
    wire result_valid;
    wire [127:0] result_data;
    reg fill_valid = 1'b0;
    reg fill_first = 1'b0;
    reg [127:0] fill_data = 128'd0;
    wire fill_ready;

    always #(CLK_PERIOD / 2) clk = ~clk;

    // The fill clock starts a third of a period late, so no edge meets a clk edge
    initial begin
        #0.333;
        forever #(FILL_PERIOD / 2) clk_fill = ~clk_fill;
    end

    rcu_top dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .clk_fill     (clk_fill),
        .rst_fill_n   (rst_fill_n),
        .ray_valid    (ray_valid),
        .ray_ready    (ray_ready),
        .ray_data     (ray_data),
        .result_valid (result_valid),
        .result_ready (1'b1),
        .result_data  (result_data),
        .fill_valid   (fill_valid),
        .fill_ready   (fill_ready),
        .fill_first   (fill_first),
        .fill_data    (fill_data),
        .scan_en      (1'b0),
        .scan_in      ('0),
        .scan_out     ()
    );

    reg released = 1'b0;
    integer errors = 0;
    integer core_cycles = 0;
    integer fill_cycles = 0;
    integer results = 0;
    integer valid_cycles [0:7];

    task report;
        input [8*40-1:0] name;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("RESET XCHECK UNKNOWN: %0s at %0t, clk cycle %0d", name, $time, core_cycles);
        end
    endtask

    // Control outputs must be known in every cycle, data while its valid is high
    task check_control;
        input value;
        input [8*40-1:0] name;
        begin
            if (value !== 1'b0 && value !== 1'b1)
                report(name);
        end
    endtask

`define CHECK_BANK(K) \
    check_control(dut.u_bank``K``.rsp_valid, "u_bank``K``.rsp_valid"); \
    check_control(dut.u_bank``K``.grd_valid, "u_bank``K``.grd_valid"); \
    if (dut.u_bank``K``.rsp_valid === 1'b1 && ^{dut.u_bank``K``.rsp_ok, dut.u_bank``K``.rsp_sx} === 1'bx) \
        report("u_bank``K``.rsp_ok/rsp_sx"); \
    if (dut.u_bank``K``.grd_valid === 1'b1 && ^{dut.u_bank``K``.grd_ok, dut.u_bank``K``.grd_x, dut.u_bank``K``.grd_y, dut.u_bank``K``.grd_z} === 1'bx) \
        report("u_bank``K``.grd_ok/grd_x/y/z"); \
    if (dut.u_bank``K``.rsp_valid === 1'b1) valid_cycles[K] = valid_cycles[K] + 1;

    always @(negedge clk) begin
        if (released) begin
            core_cycles = core_cycles + 1;
            check_control(ray_ready, "ray_ready");
            check_control(result_valid, "result_valid");
            if (result_valid === 1'b1 && ^result_data === 1'bx)
                report("result_data");
            `CHECK_BANK(0)
            `CHECK_BANK(1)
            `CHECK_BANK(2)
            `CHECK_BANK(3)
            check_control(dut.u_sample.smp_valid, "u_sample.smp_valid");
            check_control(dut.u_sample.hit_valid, "u_sample.hit_valid");
            if (dut.u_sample.smp_valid === 1'b1 && ^{dut.u_sample.smp_ray, dut.u_sample.smp_ok, dut.u_sample.smp_value} === 1'bx)
                report("u_sample.smp_ray/smp_ok/smp_value");
            if (dut.u_sample.hit_valid === 1'b1 && ^{dut.u_sample.hit_tag, dut.u_sample.hit_count, dut.u_sample.hit_t,
                    dut.u_sample.hit_nvalid, dut.u_sample.hit_nx, dut.u_sample.hit_ny, dut.u_sample.hit_nz} === 1'bx)
                report("u_sample.hit_*");
            if (dut.u_sample.smp_valid === 1'b1)
                valid_cycles[4] = valid_cycles[4] + 1;
            if (result_valid === 1'b1) begin
                valid_cycles[5] = valid_cycles[5] + 1;
                results = results + 1;
            end
        end
    end

    always @(negedge clk_fill) begin
        if (released) begin
            fill_cycles = fill_cycles + 1;
            check_control(fill_ready, "fill_ready");
        end
    end

    // Ray stream: a short step limit, then rays into the cleared, unmapped window.
    // Ready is sampled at the falling edge, where it is settled for the next rising edge.
    reg taken;

    task send_ray;
        input [127:0] packet;
        begin
            @(posedge clk);
            #0.1;
            ray_valid = 1'b1;
            ray_data = packet;
            taken = 1'b0;
            while (!taken) begin
                @(negedge clk);
                taken = (ray_ready === 1'b1);
                @(posedge clk);
            end
            #0.1;
            ray_valid = 1'b0;
            ray_data = 128'd0;
        end
    endtask

    // Fill stream: an indirection packet that writes an invalid entry, then a fence
    reg fill_taken;

    task send_fill;
        input [127:0] beat;
        begin
            @(posedge clk_fill);
            #0.1;
            fill_valid = 1'b1;
            fill_first = 1'b1;
            fill_data = beat;
            fill_taken = 1'b0;
            while (!fill_taken) begin
                @(negedge clk_fill);
                fill_taken = (fill_ready === 1'b1);
                @(posedge clk_fill);
            end
            #0.1;
            fill_valid = 1'b0;
            fill_first = 1'b0;
            fill_data = 128'd0;
        end
    endtask

    integer ray;
    integer wait_cycles;
    integer index;
    reg [7:0] tag;
    reg [21:0] origin_x;
    reg [21:0] origin_z;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        for (index = 0; index < 8; index = index + 1)
            valid_cycles[index] = 0;

        // Both resets low from the start, for eight rising edges of each clock
        fork
            repeat (RESET_EDGES) @(posedge clk);
            repeat (RESET_EDGES) @(posedge clk_fill);
        join
        #0.1;
        rst_n = 1'b1;
        rst_fill_n = 1'b1;
        released = 1'b1;
        $display("RESET XCHECK: resets released at %0t", $realtime);

        fork
            begin
                send_ray({2'd1, 46'd0, 16'd0, 16'd0, 16'd0, 8'd4, 8'd128, 8'd64, 8'd0});
                for (ray = 0; ray < RAYS; ray = ray + 1) begin
                    tag = 16 + ray;
                    origin_x = 2688 + 64 * ray;
                    origin_z = 1280 + 256 * ray;
                    send_ray({2'd0, 4'd0, 16'd0, 16'd0, 16'd16384, origin_z, 22'd2560, origin_x, tag});
                end
            end
            begin
                send_fill({2'd1, 54'd0, 8'd5, 64'd0});
                send_fill({2'd2, 118'd0, 8'd0});
            end
        join

        wait_cycles = 0;
        while (results < RAYS && wait_cycles < TIMEOUT) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (50) @(posedge clk);

        $display("RESET XCHECK: %0d clk and %0d clk_fill cycles checked, %0d of %0d results", core_cycles, fill_cycles, results, RAYS);
        $display("RESET XCHECK: cycles with rsp_valid per bank %0d %0d %0d %0d, smp_valid %0d, result_valid %0d",
                 valid_cycles[0], valid_cycles[1], valid_cycles[2], valid_cycles[3], valid_cycles[4], valid_cycles[5]);
        if (results != RAYS)
            $display("RESET XCHECK FAIL: %0d of %0d results arrived", results, RAYS);
        else if (errors != 0)
            $display("RESET XCHECK FAIL: %0d unknown values", errors);
        else
            $display("RESET XCHECK PASS");
        $finish;
    end

endmodule
