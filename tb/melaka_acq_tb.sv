`timescale 1ns/1ps

module melaka_acq_tb;

    localparam [11:0] REG_ID = 12'h000;
    localparam [11:0] REG_CTRL = 12'h004;
    localparam [11:0] REG_CMD = 12'h008;
    localparam [11:0] REG_STATUS = 12'h00C;
    localparam [11:0] REG_IRQ_STATUS = 12'h010;
    localparam [11:0] REG_IRQ_ENABLE = 12'h014;
    localparam [11:0] REG_SWEEP_CFG = 12'h018;
    localparam [11:0] REG_CAPTURE_CFG = 12'h01C;
    localparam [11:0] REG_AGC_GAIN = 12'h020;
    localparam [11:0] REG_AGC_LIMITS = 12'h024;
    localparam [11:0] REG_REQ_THRESH = 12'h028;
    localparam [11:0] REG_DET_THRESH = 12'h02C;
    localparam [11:0] REG_TIME_REF = 12'h030;
    localparam [11:0] REG_MS_COUNT = 12'h034;

    localparam [31:0] ID_VALUE = 32'h4D41_0128;
    localparam [31:0] SWEEP_CFG_RESET = 32'hD400_3FFF;
    localparam [31:0] AGC_LIMITS_RESET = 32'h01F4_012C;

    localparam integer BLOCKS_PER_MS = 1125;
    localparam integer WINDOW = 1024;
    localparam integer MAX_WORDS = 256;
    localparam integer PLAN_DEPTH = 8 + 8 * 32;
    localparam integer ISSUE_BLOCK = 150;
    localparam integer LATE_EDGES = 26;
    localparam integer FIRST_EDGE = 12;
    localparam integer CORE_RESET_CYCLES = 12;
    localparam integer APB_RESET_CYCLES = 5;
    localparam integer READY_LOW = 0;
    localparam integer READY_HIGH = 1;
    localparam integer READY_TOGGLE = 2;
    localparam integer READY_RANDOM = 3;
    localparam integer READY_BURSTS = 4;
    localparam integer READY_ONE = 5;
    localparam real APB_DRIVE = 2.0;
    localparam real PCLK_PERIOD = 20.0;
    localparam real WATCHDOG_NS = 10.0e6;
    localparam real SWEEP_WATCHDOG_NS = 70.0e6;

    // standard run of scene_a, whose result words the scene's generator wrote beside it
    localparam integer SCENE_EDGE = 20;
    localparam integer SCENE_B0 = 1125;
    localparam integer SCENE_WORDS = 14;
    localparam integer SCENE_JOBS = 14 * 21;
    localparam [31:0] SCENE_SWEEP_CFG = 32'hD400_3FFF;
    localparam [31:0] SCENE_DET_THRESH = 32'd40;
    localparam integer SWEEP_LIMIT = 7000000;

    reg clk;
    reg pclk;
    reg rst_n;
    reg presetn;
    reg apb_psel;
    reg apb_penable;
    reg apb_pwrite;
    reg [11:0] apb_paddr;
    reg [31:0] apb_pwdata;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire res_valid;
    wire [63:0] res_data;
    reg res_ready;
    wire irq;
    reg scan_en;
    reg scan_mode;
    reg [8:0] scan_in;
    wire [8:0] scan_out;

    melaka_acq dut (
        .clk(clk),
        .pclk(pclk),
        .rst_n(rst_n),
        .presetn(presetn),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .res_valid(res_valid),
        .res_data(res_data),
        .res_ready(res_ready),
        .irq(irq),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    string test;
    string step;
    real period_ns;
    integer errors = 0;
    integer clk_count = 0;
    integer core_k0;
    integer agc_edge;

    reg [31:0] plan [0:PLAN_DEPTH-1];
    reg [63:0] expected [0:MAX_WORDS-1];
    integer word_sweep [0:MAX_WORDS-1];
    integer slot_edge [0:15];
    integer sweeps;
    integer total_words;
    integer word_next = 0;
    event word_taken;
    integer word_limit = 0;
    integer ready_mode = READY_LOW;
    integer output_checks = 0;
    integer held_valid = 0;
    reg [63:0] held_data;
    reg [3:0] core_reset_history = 4'hF;
    reg [1:0] apb_reset_history = 2'b11;
    realtime last_clk_rise;

    // failures

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 40)
            $display("BENCH FAIL at %0.3f ns (clk edge %0d, %0s): %s", $realtime, clk_count, step, message);
    endtask

    task automatic note(input string message);
        $display("[%0.3f ns, clk edge %0d] %s", $realtime, clk_count, message);
    endtask

    task automatic finish_run;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test=%s", errors, test);
        end
        $finish;
    endtask

    // clocks

    initial begin : core_clock
        real high_ns;
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.547;
        high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        forever begin
            #(period_ns - high_ns);
            clk = 1'b1;
            #(high_ns);
            clk = 1'b0;
        end
    end

    // pclk runs on its own phase, asynchronous to clk
    initial begin : apb_clock
        pclk = 1'b0;
        #(3.1);
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD / 2.0);
        end
    end

    always @(posedge clk) begin
        clk_count <= clk_count + 1;
        last_clk_rise = $realtime;
    end

    initial begin : watchdog
        #($test$plusargs("test=sweep") ? SWEEP_WATCHDOG_NS : WATCHDOG_NS);
        fail("watchdog: the run did not finish");
        finish_run();
    end

`ifdef INTERNAL_CHECKS
    // jobs start only after the capture ends, so a read request never meets a capture write on one port
    wire [6:0] sbuf_meet;
    assign sbuf_meet[0] = dut.u_sample_buffer.u_port0.write_select && dut.u_sample_buffer.u_port0.read_issue &&
                          dut.u_sample_buffer.u_port0.read_macro == 3'd0;
    assign sbuf_meet[1] = dut.u_sample_buffer.u_port1.write_select && dut.u_sample_buffer.u_port1.read_issue &&
                          dut.u_sample_buffer.u_port1.read_macro == 3'd1;
    assign sbuf_meet[2] = dut.u_sample_buffer.u_port2.write_select && dut.u_sample_buffer.u_port2.read_issue &&
                          dut.u_sample_buffer.u_port2.read_macro == 3'd2;
    assign sbuf_meet[3] = dut.u_sample_buffer.u_port3.write_select && dut.u_sample_buffer.u_port3.read_issue &&
                          dut.u_sample_buffer.u_port3.read_macro == 3'd3;
    assign sbuf_meet[4] = dut.u_sample_buffer.u_port4.write_select && dut.u_sample_buffer.u_port4.read_issue &&
                          dut.u_sample_buffer.u_port4.read_macro == 3'd4;
    assign sbuf_meet[5] = dut.u_sample_buffer.u_port5.write_select && dut.u_sample_buffer.u_port5.read_issue &&
                          dut.u_sample_buffer.u_port5.read_macro == 3'd5;
    assign sbuf_meet[6] = dut.u_sample_buffer.u_port6.write_select && dut.u_sample_buffer.u_port6.read_issue &&
                          dut.u_sample_buffer.u_port6.read_macro == 3'd6;

    always @(posedge clk) begin : sbuf_monitor
        if (sbuf_meet != 7'd0)
            fail($sformatf("read select and capture write select meet on sample buffer ports %07b", sbuf_meet));
    end

    // +sbuf_read_fault holds a read request on buffer 0 over the first capture writes, which the monitor must refuse
    initial begin : sbuf_read_fault
        if ($test$plusargs("sbuf_read_fault")) begin
            @(posedge dut.u_sample_buffer.write_valid);
            force dut.u_sample_buffer.read_issue = 1'b1;
            force dut.u_sample_buffer.read_macro = 3'd0;
            repeat (2 * 104) @(posedge clk);
            release dut.u_sample_buffer.read_issue;
            release dut.u_sample_buffer.read_macro;
        end
    end

    // job handshakes of all partitions
    integer jobs_accepted = 0;
    integer first_job_edge = -1;
    always @(posedge clk) begin : job_counter
        integer partition;
        for (partition = 0; partition < 4; partition = partition + 1)
            if (dut.job_valid[partition] && dut.job_ready[partition]) begin
                if (jobs_accepted == 0)
                    first_job_edge = clk_count;
                jobs_accepted = jobs_accepted + 1;
            end
    end
`endif

    // edge helpers; block b is complete at the edge that captures sample 8b + 7

    function automatic integer first_counted(input integer edge_release);
        integer k;
        k = 0;
        while (13 * k + 13 < edge_release + 3)
            k = k + 1;
        return k;
    endfunction

    function automatic integer block_edge(input integer block);
        return 13 * (core_k0 + 8 * block + 7) + 13;
    endfunction

    function automatic integer window_end_edge(input integer window);
        return 13 * (core_k0 + WINDOW * window + WINDOW - 1) + 13;
    endfunction

    // long waits sleep first, so the bench does not wake at every edge
    task automatic wait_edge(input integer edge_number);
        if (edge_number - clk_count > 8)
            #((edge_number - clk_count - 4) * period_ns);
        while (clk_count < edge_number)
            @(posedge clk);
    endtask

    task automatic wait_word_count(input integer count);
        while (word_next < count)
            @(word_taken);
    endtask

    task automatic wait_words_taken(input integer count, input integer limit_edge);
        fork
            wait_word_count(count);
            wait_edge(limit_edge);
        join_any
        disable fork;
        if (word_next < count)
            fail($sformatf("only %0d of %0d result words taken by edge %0d", word_next, count, limit_edge));
    endtask

    task automatic wait_clk(input integer cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_pclk(input integer cycles);
        repeat (cycles) @(posedge pclk);
    endtask

    // plan of the run

    function automatic integer plan_field(input integer sweep, input integer field);
        return plan[8 + 32 * sweep + field];
    endfunction

    function automatic integer sweep_first_word(input integer sweep);
        return plan_field(sweep, 6);
    endfunction

    function automatic integer sweep_end_word(input integer sweep);
        return plan_field(sweep, 6) + plan_field(sweep, 7);
    endfunction

    function automatic integer epoch_end_word(input integer sweep);
        integer q;
        integer last;
        last = sweep_end_word(sweep);
        for (q = sweep + 1; q < sweeps; q = q + 1)
            if (plan_field(q, 1) == plan_field(sweep, 1))
                last = sweep_end_word(q);
        return last;
    endfunction

    task automatic load_plan;
        string folder;
        integer q;
        integer w;
        if (!$value$plusargs("cases=%s", folder))
            folder = "tests/cases";
        folder = {folder, "/top_", test};
        $readmemh({folder, "/plan.hex"}, plan);
        sweeps = plan[0];
        total_words = plan[2];
        if (plan[1] != 32 || sweeps > 8 || total_words > MAX_WORDS)
            fail($sformatf("plan of test=%s unreadable", test));
        if (total_words > 0)
            $readmemh({folder, "/expected.hex"}, expected);
        for (q = 0; q < sweeps; q = q + 1)
            for (w = sweep_first_word(q); w < sweep_end_word(q); w = w + 1)
                word_sweep[w] = q;
        word_next = 0;
        word_limit = 0;
    endtask

    task automatic load_scene_run;
        integer index;
        for (index = 0; index < PLAN_DEPTH; index = index + 1)
            plan[index] = 32'd0;
        $readmemh("tests/cases/scene_a/expected.hex", expected);
        sweeps = 1;
        total_words = SCENE_WORDS;
        for (index = 0; index < total_words; index = index + 1)
            word_sweep[index] = 0;
        word_next = 0;
        word_limit = 0;
    endtask

    // results link receiver

    // res_ready changes only here, at clk edges, so the bench never races the link registers
    always @(posedge clk) begin : ready_driver
        case (ready_mode)
            READY_LOW: res_ready <= 1'b0;
            READY_HIGH: res_ready <= 1'b1;
            READY_TOGGLE: res_ready <= ~res_ready;
            READY_RANDOM: res_ready <= $urandom_range(1, 0);
            READY_BURSTS: res_ready <= ($urandom_range(7, 0) < 6) ? res_ready : ~res_ready;
            READY_ONE: begin
                res_ready <= 1'b1;
                ready_mode = READY_LOW;
            end
            default: res_ready <= 1'b0;
        endcase
    end

    task automatic check_truth(input integer index, input [63:0] word);
        integer sweep;
        integer slot;
        integer entry;
        integer distance;
        sweep = word_sweep[index];
        slot = word[63:60];
        if (slot > 13) begin
            fail($sformatf("result word %016h names slot %0d", word, slot));
        end else begin
            entry = plan_field(sweep, 16 + slot);
            if (entry[31]) begin
                distance = word[53:44] - entry[9:0];
                if (distance < 0)
                    distance = -distance;
                if (1022 - distance < distance)
                    distance = 1022 - distance;
                if (!word[59] || word[58:54] != entry[20:16] || distance > 2)
                    fail($sformatf("slot %0d misses its satellite: detected %0d bin %0d phase %0d, scene says bin %0d phase %0d",
                                   slot, word[59], word[58:54], word[53:44], entry[20:16], entry[9:0]));
            end
            if (entry[30] && word[59])
                fail($sformatf("empty slot %0d detected (word %016h)", slot, word));
        end
    endtask

    task automatic take_word(input [63:0] word);
        if (word_next >= word_limit) begin
            fail($sformatf("result word %016h taken beyond the %0d words expected so far", word, word_limit));
        end else begin
            if (word !== expected[word_next])
                fail($sformatf("result word %0d (sweep %0d) is %016h, expected %016h",
                               word_next, word_sweep[word_next], word, expected[word_next]));
            else
                check_truth(word_next, word);
            slot_edge[word[63:60]] = clk_count;
            word_next = word_next + 1;
            -> word_taken;
        end
    endtask

    always @(posedge clk) begin : receiver
        if (output_checks != 0) begin
            if (core_reset_history != 4'd0 && res_valid)
                fail("res_valid high while the core is in reset");
            if (held_valid != 0 && !(res_valid && res_data == held_data))
                fail($sformatf("offered word %016h withdrawn or changed before it was taken", held_data));
            if (res_valid && res_ready)
                take_word(res_data);
            held_valid = (res_valid && !res_ready && rst_n) ? 1 : 0;
            held_data = res_data;
        end
        core_reset_history <= {core_reset_history[2:0], ~rst_n};
    end

    // the link registers change only at clk edges, so a word is never torn
    always @(res_valid or res_data) begin
        if (output_checks != 0 && $realtime != last_clk_rise)
            fail("res_valid or res_data changed between clk edges");
    end

    // apb monitor; at the edge where an APB reset takes effect the master is already idle, so the slave is not judged
    always @(posedge pclk) begin : apb_monitor
        if (output_checks != 0) begin
            if (!(!presetn && apb_reset_history[0] == 1'b0) &&
                !(apb_psel && apb_penable && apb_pready && !apb_pwrite && !apb_pslverr) && apb_prdata != 32'd0)
                fail($sformatf("apb_prdata %08h outside a read that completes without error", apb_prdata));
            if (apb_reset_history != 2'd0 && irq)
                fail("irq high while the APB domain is in reset");
        end
        apb_reset_history <= {apb_reset_history[0], ~presetn};
    end

    // apb master

    task automatic apb_access(input bit write, input [11:0] address, input [31:0] data,
                              output [31:0] read_data, output bit error, output bit aborted);
        integer waits;
        read_data = 32'd0;
        error = 1'b0;
        aborted = 1'b0;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge pclk or negedge presetn);
        if (!presetn) begin
            aborted = 1'b1;
        end else begin
            #(APB_DRIVE);
            apb_penable = 1'b1;
            waits = 0;
            while (!aborted) begin
                @(posedge pclk or negedge presetn);
                if (!presetn) begin
                    aborted = 1'b1;
                end else if (apb_pready) begin
                    read_data = apb_prdata;
                    error = apb_pslverr;
                    break;
                end else begin
                    waits = waits + 1;
                    if (waits > 200) begin
                        fail($sformatf("APB access to %03h never completes", address));
                        break;
                    end
                end
            end
        end
        if (!aborted)
            #(APB_DRIVE);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic apb_align;
        @(posedge pclk);
        #(APB_DRIVE);
    endtask

    task automatic apb_write(input [11:0] address, input [31:0] data);
        reg [31:0] read_data;
        bit error;
        bit aborted;
        apb_align();
        apb_access(1'b1, address, data, read_data, error, aborted);
        if (error || aborted)
            fail($sformatf("APB write of %08h to %03h failed (pslverr %0d)", data, address, error));
        if (read_data != 32'd0)
            fail($sformatf("APB write to %03h returned prdata %08h", address, read_data));
    endtask

    task automatic apb_read(input [11:0] address, output [31:0] data);
        bit error;
        bit aborted;
        apb_align();
        apb_access(1'b0, address, 32'd0, data, error, aborted);
        if (error || aborted)
            fail($sformatf("APB read of %03h failed (pslverr %0d)", address, error));
    endtask

    task automatic apb_expect(input [11:0] address, input [31:0] value, input [31:0] mask);
        reg [31:0] data;
        apb_read(address, data);
        if ((data & mask) != (value & mask))
            fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
    endtask

    task automatic apb_expect_error(input bit write, input [11:0] address, input [31:0] data);
        reg [31:0] read_data;
        bit error;
        bit aborted;
        apb_align();
        apb_access(write, address, data, read_data, error, aborted);
        if (!error || read_data != 32'd0)
            fail($sformatf("APB %0s of %03h: pslverr %0d prdata %08h, expected an error with data 0",
                           write ? "write" : "read", address, error, read_data));
    endtask

    // the first read after a reset starts at once; with the core just out of reset it may fail cleanly
    task automatic apb_read_first(input [11:0] address, input [31:0] value, input bit strict, input string where);
        reg [31:0] data;
        bit error;
        bit aborted;
        apb_access(1'b0, address, 32'd0, data, error, aborted);
        if (aborted)
            fail($sformatf("%s: read aborted", where));
        else if (error && (strict || data != 32'd0))
            fail($sformatf("%s: pslverr with data %08h", where, data));
        else if (!error && data != value)
            fail($sformatf("%s: read %08h without error, expected %08h", where, data, value));
    endtask

    // resets

    task automatic release_core_reset(input integer edge_release);
        if (clk_count >= edge_release)
            fail($sformatf("core reset release planned at edge %0d, already at %0d", edge_release, clk_count));
        wait_edge(edge_release - 1);
        #(1.0);
        rst_n = 1'b1;
        core_k0 = first_counted(edge_release);
    endtask

    task automatic pulse_core_reset;
        rst_n = 1'b0;
        wait_clk(CORE_RESET_CYCLES);
        #(1.0);
        rst_n = 1'b1;
        core_k0 = first_counted(clk_count + 1);
    endtask

    task automatic pulse_apb_reset;
        presetn = 1'b0;
        wait_pclk(APB_RESET_CYCLES);
        #(APB_DRIVE);
        presetn = 1'b1;
    endtask

    task automatic check_reset_registers(input bit idle);
        apb_expect(REG_CTRL, 32'h4, 32'hFFFF_FFFF);
        apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
        apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF);
        apb_expect(REG_AGC_GAIN, 32'h2020, 32'hFFFF_FFFF);
        apb_expect(REG_AGC_LIMITS, AGC_LIMITS_RESET, 32'hFFFF_FFFF);
        apb_expect(REG_REQ_THRESH, 32'd64, 32'hFFFF_FFFF);
        apb_expect(REG_DET_THRESH, 32'd52, 32'hFFFF_FFFF);
        apb_expect(REG_TIME_REF, 32'd0, 32'hFFFF_FFFF);
        if (idle) begin
            apb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
            apb_expect(REG_SWEEP_CFG, SWEEP_CFG_RESET, 32'hFFFF_FFFF);
            apb_expect(REG_CAPTURE_CFG, 32'h3, 32'hFFFF_FFFF);
        end else begin
            apb_expect(REG_STATUS, 32'h1, 32'hFFF0_01F1);
        end
    endtask

    // both resets at their minimum lengths from power-up, then an access in the first cycle
    task automatic power_up(input integer edge_release);
        rst_n = 1'b0;
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        ready_mode = READY_LOW;
        res_ready = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 9'd0;
        output_checks = 0;
        held_valid = 0;
        core_reset_history = 4'hF;
        apb_reset_history = 2'b11;
        core_k0 = 0;
        step = "power-up";
        fork
            begin
                wait_pclk(APB_RESET_CYCLES);
                #(APB_DRIVE);
                presetn = 1'b1;
                apb_read_first(REG_ID, ID_VALUE, 1'b0, "first access after presetn at power-up");
            end
            begin
                wait_edge(3);
                output_checks = 1;
                release_core_reset(edge_release);
            end
        join
    endtask

    // sweeps

    task automatic issue_start(input integer sweep, input [31:0] command);
        integer b0;
        b0 = plan_field(sweep, 2);
        if (b0 > 0)
            wait_edge(block_edge(b0 - BLOCKS_PER_MS + ISSUE_BLOCK));
        apb_write(REG_CMD, command);
        if (clk_count > block_edge(b0) - LATE_EDGES)
            fail($sformatf("start of sweep %0d done at edge %0d, too late for block %0d at edge %0d",
                           sweep, clk_count, b0, block_edge(b0)));
    endtask

    // configuration and start come first, so that a capture can begin at block 0
    task automatic start_sweep(input integer sweep, input bit after_reset);
        step = $sformatf("sweep %0d", sweep);
        word_limit = epoch_end_word(sweep);
        apb_write(REG_SWEEP_CFG, plan_field(sweep, 4));
        apb_write(REG_CAPTURE_CFG, plan_field(sweep, 3));
        issue_start(sweep, 32'h1);
        if (after_reset)
            check_reset_registers(1'b0);
        apb_write(REG_DET_THRESH, plan_field(sweep, 10));
        apb_expect(REG_SWEEP_CFG, plan_field(sweep, 4), 32'hFFFF_FFFF);
        apb_expect(REG_CAPTURE_CFG, plan_field(sweep, 3), 32'hFFFF_FFFF);
        apb_write(REG_IRQ_ENABLE, 32'h2);
    endtask

    task automatic wait_irq(input integer limit_edge, input string what);
        fork
            begin
                if (!irq)
                    @(posedge irq);
            end
            wait_edge(limit_edge);
        join_any
        disable fork;
        if (!irq)
            fail($sformatf("%s: irq not seen by edge %0d", what, limit_edge));
        @(posedge pclk);
    endtask

    // the sweep's done bit, cleared again; the status shows the new sweep count
    task automatic wait_done(input integer sweep, input bit running_after);
        reg [31:0] status;
        wait_irq(plan_field(sweep, 8) + 100000, $sformatf("sweep %0d done", sweep));
        note($sformatf("sweep %0d done, %0d edges after the planned end", sweep, clk_count - plan_field(sweep, 8)));
        apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
        apb_write(REG_IRQ_STATUS, 32'h2);
        apb_expect(REG_IRQ_STATUS, 32'h0, 32'h2);
        apb_read(REG_STATUS, status);
        if (status[31:20] != plan_field(sweep, 5) + 1)
            fail($sformatf("sweep count %0d after sweep %0d", status[31:20], sweep));
        if (status[0] != running_after)
            fail($sformatf("STATUS.busy %0d after sweep %0d", status[0], sweep));
        apb_expect(REG_TIME_REF, plan_field(sweep, 2) / BLOCKS_PER_MS, 32'hFFFF_FFFF);
    endtask

    task automatic check_all_words;
        if (word_next != total_words)
            fail($sformatf("%0d of %0d result words taken", word_next, total_words));
    endtask

    // a core reset asserted at an offset from a clk edge while words are moving
    task automatic reset_in_transfer(input integer sweep, input integer taken, input real offset);
        integer taken_before;
        step = $sformatf("core reset in transfers of sweep %0d", sweep);
        wait_word_count(sweep_first_word(sweep) + taken);
        #(offset);
        rst_n = 1'b0;
        taken_before = word_next;
        @(posedge clk);
        #(0.1);
        note($sformatf("core reset %0.3f ns after an edge: %0d words taken before, %0d at the reset edge",
                       offset, taken_before - sweep_first_word(sweep), word_next - taken_before));
        word_limit = word_next;
    endtask

    task automatic end_core_reset;
        wait_clk(CORE_RESET_CYCLES);
        #(1.0);
        rst_n = 1'b1;
        core_k0 = first_counted(clk_count + 1);
        apb_align();
        apb_read_first(REG_ID, ID_VALUE, 1'b0, "first access after rst_n");
    endtask

    // runs

    task automatic run_workload;
        reg [31:0] id;
        integer slot;
        ready_mode = READY_HIGH;
        start_sweep(0, 1'b1);
        apb_read(REG_ID, id);
        $display("FIGURE correlators %0d", id[7:0]);
        wait_done(0, 1'b0);
        wait_words_taken(total_words, clk_count + 20000);
        check_all_words();

        // one bin a slot, so slot s is job s and jobs s, s+4, s+8 ran back to back on partition s mod 4
        for (slot = 4; slot < 12; slot = slot + 4)
            $display("FIGURE job_cycles %0d", slot_edge[slot] - slot_edge[slot - 4]);
        for (slot = 5; slot < 12; slot = slot + 1)
            if (slot % 4 != 0)
                note($sformatf("partition %0d job interval %0d", slot % 4, slot_edge[slot] - slot_edge[slot - 4]));
    endtask

    // capture and the whole sweep of 14 slots and 21 bins, every word checked against the model's
    task automatic run_sweep;
        reg [31:0] status;
        integer last_word_edge;
        step = "full sweep";
        ready_mode = READY_HIGH;
        word_limit = total_words;
        apb_write(REG_SWEEP_CFG, SCENE_SWEEP_CFG);
        apb_write(REG_CAPTURE_CFG, 32'h3);
        apb_write(REG_DET_THRESH, SCENE_DET_THRESH);
        apb_write(REG_IRQ_ENABLE, 32'h2);
        wait_edge(block_edge(SCENE_B0 - BLOCKS_PER_MS + ISSUE_BLOCK));
        apb_write(REG_CMD, 32'h1);
        if (clk_count > block_edge(SCENE_B0) - LATE_EDGES)
            fail($sformatf("start done at edge %0d, too late for block %0d", clk_count, SCENE_B0));
`ifdef INTERNAL_CHECKS
        wait_edge(block_edge(SCENE_B0 + 3 * BLOCKS_PER_MS - 1));
        while (jobs_accepted == 0 && clk_count < block_edge(SCENE_B0 + 4 * BLOCKS_PER_MS))
            @(posedge clk);
        if (jobs_accepted == 0) begin
            fail("no job started within a millisecond of the capture's end");
        end else begin
            note($sformatf("first job at edge %0d, %0d edges after the capture's last block",
                           first_job_edge, first_job_edge - block_edge(SCENE_B0 + 3 * BLOCKS_PER_MS - 1)));
            wait_words_taken(total_words, first_job_edge + SWEEP_LIMIT);
            check_all_words();
            wait_irq(clk_count + 1000, "sweep done");
            apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
            apb_read(REG_STATUS, status);
            if (status[31:20] != 1 || status[2:0] != 3'd0)
                fail($sformatf("STATUS %08h after the sweep", status));
            apb_expect(REG_TIME_REF, SCENE_B0 / BLOCKS_PER_MS, 32'hFFFF_FFFF);
            if (jobs_accepted != SCENE_JOBS)
                fail($sformatf("%0d jobs accepted by the partitions, expected %0d", jobs_accepted, SCENE_JOBS));
            last_word_edge = slot_edge[expected[total_words - 1][63:60]];
            if (word_next == total_words)
                $display("FIGURE sweep_cycles %0d", last_word_edge - first_job_edge);
        end
`else
        fail("test=sweep counts job handshakes inside the design, so its build needs INTERNAL_CHECKS defined");
`endif
    endtask

    // jobs of three slots alternate on every partition; the last word meets a core reset
    task automatic run_slots;
        ready_mode = READY_LOW;
        start_sweep(0, 1'b1);
        wait_done(0, 1'b0);
        apb_expect(REG_STATUS, 3 << 4, 32'h1F0);
        ready_mode = READY_HIGH;
        reset_in_transfer(0, 2, period_ns / 2.0);
        if (word_next < 2)
            fail("words of slots with satellites lost");
        end_core_reset();
        check_reset_registers(1'b1);
    endtask

    task automatic run_link;
        reg [31:0] status;
        integer b0;
        ready_mode = READY_LOW;

        // 14 words wait in the queue
        start_sweep(0, 1'b1);
        wait_done(0, 1'b0);
        apb_expect(REG_STATUS, 14 << 4, 32'h1F0);
        apb_expect(REG_IRQ_STATUS, 32'h1, 32'h7);
        apb_write(REG_IRQ_STATUS, 32'h1);
        apb_expect(REG_IRQ_STATUS, 32'h1, 32'h7);

        // a sweep of three slots captures, then waits for a third free entry
        start_sweep(1, 1'b0);
        b0 = plan_field(1, 2);
        wait_edge(block_edge(b0 + BLOCKS_PER_MS * plan_field(1, 3)) + 30000);
        apb_read(REG_STATUS, status);
        if (status[8:4] != 14 || status[0] != 1'b1 || status[1] != 1'b0 || status[31:20] != 1)
            fail($sformatf("STATUS %08h while a sweep waits for free queue entries", status));
        apb_expect(REG_IRQ_STATUS, 32'h1, 32'h7);
        if (word_next != 0)
            fail("words taken while res_ready was low");

        // one word leaves, the sweep runs and fills the queue
        ready_mode = READY_ONE;
        wait_word_count(1);
        wait_done(1, 1'b0);
        apb_expect(REG_STATUS, 16 << 4, 32'h1F0);

        // drain with res_ready toggling, an APB reset alone in the middle, then random patterns
        step = "draining the full queue";
        ready_mode = READY_TOGGLE;
        wait_word_count(5);
        #(7.3);
        pulse_apb_reset();
        apb_read_first(REG_ID, ID_VALUE, 1'b1, "first access after presetn alone");
        apb_expect(REG_IRQ_ENABLE, 32'h2, 32'hFFFF_FFFF);
        apb_expect(REG_SWEEP_CFG, plan_field(1, 4), 32'hFFFF_FFFF);
        wait_word_count(9);
        ready_mode = READY_RANDOM;
        wait_word_count(13);
        ready_mode = READY_BURSTS;
        wait_words_taken(total_words, clk_count + 20000);
        check_all_words();
        apb_expect(REG_STATUS, 32'h0, 32'h1F7);
        apb_expect(REG_IRQ_STATUS, 32'h0, 32'h7);

        // the loud scene drives the gain code to 0, where it stays
        step = "gain limit";
        wait_edge(window_end_edge(33) + 100);
        apb_expect(REG_AGC_GAIN, 32'h0000, 32'h3F00);
    endtask

    // manual gain and a fixed requantizer threshold from the first block on
    task automatic run_modes;
        reg [31:0] data;
        step = "modes";
        apb_write(REG_AGC_GAIN, plan_field(0, 13));
        apb_write(REG_REQ_THRESH, plan_field(0, 12));
        apb_write(REG_CTRL, plan_field(0, 11));
        if (clk_count > block_edge(0))
            fail("modes set after the first block");
        ready_mode = READY_HIGH;
        start_sweep(0, 1'b0);
        apb_expect(REG_CTRL, plan_field(0, 11), 32'hFFFF_FFFF);
        apb_expect(REG_REQ_THRESH, plan_field(0, 12), 32'hFFFF_FFFF);
        wait_done(0, 1'b0);
        wait_words_taken(total_words, clk_count + 20000);
        check_all_words();
        apb_read(REG_AGC_GAIN, data);
        if (data[13:8] != plan_field(0, 13) || data[5:0] != plan_field(0, 13))
            fail($sformatf("AGC_GAIN %08h in manual mode", data));
    endtask

    // a reset of either domain in each cycle of an APB write or read
    task automatic reset_during_access(input bit core, input bit write, input integer cycle);
        reg [31:0] read_data;
        bit error;
        bit aborted;
        reg [31:0] value;
        integer done;
        step = $sformatf("%0s reset in cycle %0d of a %0s", core ? "core" : "APB", cycle, write ? "write" : "read");
        apb_write(REG_REQ_THRESH, 32'hA5C3);
        apb_align();
        done = 0;
        fork
            begin
                apb_access(write, write ? REG_REQ_THRESH : REG_ID, 32'h5A3C, read_data, error, aborted);
                done = 1;
            end
            begin
                wait_pclk(cycle);
                #(1.0 + (cycle * 7) % 17);
                if (core)
                    pulse_core_reset();
                else
                    pulse_apb_reset();
                while (done == 0)
                    @(posedge pclk);
                apb_read_first(REG_ID, ID_VALUE, !core, $sformatf("first access after the %0s reset in cycle %0d of a %0s",
                                                                  core ? "core" : "APB", cycle, write ? "write" : "read"));
            end
        join
        if (core && aborted)
            fail("APB access aborted by a core reset");
        if (!aborted && error && read_data != 32'd0)
            fail($sformatf("access with pslverr returned %08h", read_data));
        if (!aborted && !error && !write && read_data != ID_VALUE)
            fail($sformatf("read of ID during a %0s reset returned %08h without error", core ? "core" : "APB", read_data));
        if (!aborted && write && read_data != 32'd0)
            fail($sformatf("write returned prdata %08h", read_data));
        apb_read(REG_REQ_THRESH, value);
        if (core && value != 32'd64)
            fail($sformatf("REQ_THRESH %08h after a core reset in cycle %0d", value, cycle));
        if (!core && write && value != 32'hA5C3 && value != 32'h5A3C)
            fail($sformatf("REQ_THRESH %08h after an APB reset during its write in cycle %0d", value, cycle));
        if (!core && write && !aborted && !error && value != 32'h5A3C)
            fail("write completed but REQ_THRESH kept its old value");
        if (!core && !write && value != 32'hA5C3)
            fail($sformatf("REQ_THRESH %08h after an APB reset during a read", value));
    endtask

    task automatic run_resets;
        integer q;
        integer cycle;
        integer round;
        integer choice;

        // core resets while result words move: just after an edge with res_ready toggling, and just before one
        for (q = 0; q < sweeps; q = q + 1) begin
            ready_mode = READY_LOW;
            start_sweep(q, 1'b1);
            wait_done(q, 1'b0);
            apb_expect(REG_STATUS, plan_field(q, 7) << 4, 32'h1F0);
            ready_mode = (q == 0) ? READY_TOGGLE : READY_BURSTS;
            reset_in_transfer(q, q + 1, (q == 0) ? 0.3 : period_ns - 0.3);
            if (q + 1 < sweeps) begin
                release_core_reset(plan_field(q + 1, 0));
                word_next = sweep_first_word(q + 1);
            end
        end
        end_core_reset();
        check_reset_registers(1'b1);
        ready_mode = READY_HIGH;

        for (cycle = 0; cycle < 9; cycle = cycle + 1) begin
            reset_during_access(1'b1, 1'b1, cycle);
            reset_during_access(1'b1, 1'b0, cycle);
            reset_during_access(1'b0, 1'b1, cycle);
            reset_during_access(1'b0, 1'b0, cycle);
        end

        // every access while the core is in reset fails, and a write has no effect
        step = "accesses during a core reset";
        apb_write(REG_REQ_THRESH, 32'h1234);
        #(3.7);
        rst_n = 1'b0;
        wait_pclk(APB_RESET_CYCLES + 1);
        apb_expect_error(1'b0, REG_ID, 32'd0);
        apb_expect_error(1'b1, REG_REQ_THRESH, 32'h4321);
        apb_expect_error(1'b0, REG_STATUS, 32'd0);
        @(posedge clk);
        end_core_reset();
        apb_expect(REG_REQ_THRESH, 32'd64, 32'hFFFF_FFFF);

        // minimum lengths alone and together, at random points of a running capture
        apb_write(REG_CAPTURE_CFG, 32'h1);
        apb_write(REG_CMD, 32'h1);
        for (round = 0; round < 6; round = round + 1) begin
            #($urandom_range(4000, 50) * 1.0 + $urandom_range(999, 0) / 1000.0);
            choice = round % 3;
            step = $sformatf("minimum reset round %0d", round);
            fork
                begin
                    if (choice != 1)
                        pulse_core_reset();
                end
                begin
                    if (choice != 0) begin
                        #($urandom_range(15000, 0) / 1000.0);
                        pulse_apb_reset();
                    end
                end
            join
            apb_read_first(REG_ID, ID_VALUE, choice == 1, $sformatf("first access after minimum %0s",
                           choice == 0 ? "rst_n" : (choice == 1 ? "presetn" : "rst_n and presetn")));
            if (choice != 1)
                check_reset_registers(1'b1);
            apb_write(REG_CMD, 32'h1);
            apb_expect(REG_STATUS, 32'h1, 32'h1);
        end

        // manual gain reaches the gain code
        step = "manual gain";
        apb_write(REG_AGC_GAIN, 32'd17);
        apb_write(REG_CTRL, 32'h6);
        apb_expect(REG_AGC_GAIN, 32'h1111, 32'h3F3F);
        apb_write(REG_CTRL, 32'h4);
    endtask

    task automatic run_regs;
        reg [31:0] data;
        integer b0;
        integer address;

        // reset values and the read-only fields
        step = "register reset values and fields";
        check_reset_registers(1'b1);
        apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
        apb_expect(REG_CMD, 32'h0, 32'hFFFF_FFFF);
        apb_expect(REG_MS_COUNT, 32'h0, 32'hFFFF_FFFF);
        apb_expect(12'h003, ID_VALUE, 32'hFFFF_FFFF);

        // field masks; limits change between two window ends, so the AGC never sees them
        apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        apb_expect(REG_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF);
        apb_write(REG_IRQ_ENABLE, 32'h0);
        apb_write(REG_SWEEP_CFG, 32'hFFFF_FFFF);
        apb_expect(REG_SWEEP_CFG, 32'hDF1F_3FFF, 32'hFFFF_FFFF);
        apb_write(REG_SWEEP_CFG, 32'h0);
        apb_expect(REG_SWEEP_CFG, 32'h4000_0000, 32'hFFFF_FFFF);
        apb_write(REG_CAPTURE_CFG, 32'h0);
        apb_expect(REG_CAPTURE_CFG, 32'h1, 32'hFFFF_FFFF);
        apb_write(REG_CAPTURE_CFG, 32'hFFFF_FFFE);
        apb_expect(REG_CAPTURE_CFG, 32'h2, 32'hFFFF_FFFF);
        apb_write(REG_AGC_GAIN, 32'hFFFF_FFFF);
        apb_expect(REG_AGC_GAIN, 32'h203F, 32'hFFFF_FFFF);
        apb_write(REG_AGC_GAIN, 32'h20);
        apb_write(REG_REQ_THRESH, 32'hFFFF_FFFF);
        apb_expect(REG_REQ_THRESH, 32'hFFFF, 32'hFFFF_FFFF);
        apb_write(REG_REQ_THRESH, 32'd64);
        apb_write(REG_DET_THRESH, 32'hFFFF_FFFF);
        apb_expect(REG_DET_THRESH, 32'hFF, 32'hFFFF_FFFF);
        apb_write(REG_DET_THRESH, 32'h0000_0203);
        apb_expect(12'h02E, 32'h03, 32'hFFFF_FFFF);
        apb_write(REG_CTRL, 32'hFFFF_FFFD);
        apb_expect(REG_CTRL, 32'h5, 32'hFFFF_FFFF);
        apb_write(REG_CTRL, 32'h4);
        wait_edge(window_end_edge(0) + 100);
        apb_write(REG_AGC_LIMITS, 32'hFFFF_FFFF);
        apb_expect(REG_AGC_LIMITS, 32'h0FFF_0FFF, 32'hFFFF_FFFF);
        apb_write(REG_AGC_LIMITS, AGC_LIMITS_RESET);
        if (clk_count > window_end_edge(1) - 100)
            fail("AGC_LIMITS test overran its window");

        // errors: addresses outside the map and writes to read-only registers
        step = "APB errors";
        for (address = 12'h038; address < 4096; address = address + 12'h3C4) begin
            apb_expect_error(1'b0, address[11:0], 32'd0);
            apb_expect_error(1'b1, address[11:0], 32'hFFFF_FFFF);
        end
        apb_expect_error(1'b0, 12'hFFC, 32'd0);
        apb_expect_error(1'b1, REG_ID, 32'h0);
        apb_expect_error(1'b1, REG_STATUS, 32'hFFFF_FFFF);
        apb_expect_error(1'b1, REG_TIME_REF, 32'hFFFF_FFFF);
        apb_expect_error(1'b1, REG_MS_COUNT, 32'hFFFF_FFFF);
        apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
        apb_expect(REG_TIME_REF, 32'h0, 32'hFFFF_FFFF);
        apb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF);

        // starts refused by a bad bin range; refused is sticky, W1C and raises irq
        step = "refused starts";
        apb_write(REG_IRQ_ENABLE, 32'h4);
        apb_write(REG_SWEEP_CFG, 32'h4305_0001);
        apb_write(REG_CMD, 32'h1);
        wait_pclk(4);
        #(1.0);
        if (!irq)
            fail("irq still low 4 pclk cycles after a refused start");
        apb_expect(REG_STATUS, 32'h0, 32'h7);
        apb_expect(REG_IRQ_STATUS, 32'h4, 32'h7);
        apb_write(REG_IRQ_STATUS, 32'h3);
        apb_expect(REG_IRQ_STATUS, 32'h4, 32'h7);
        apb_write(REG_IRQ_STATUS, 32'h4);
        wait_pclk(4);
        #(1.0);
        if (irq)
            fail("irq still high 4 pclk cycles after IRQ_STATUS.refused was cleared");
        apb_expect(REG_IRQ_STATUS, 32'h0, 32'h7);
        apb_write(REG_SWEEP_CFG, 32'h5500_0001);
        apb_write(REG_CMD, 32'h1);
        apb_expect(REG_IRQ_STATUS, 32'h4, 32'h7);
        apb_write(REG_IRQ_STATUS, 32'h4);

        // continuous sweeps; starts during capture and sweep are refused
        ready_mode = READY_HIGH;
        apb_write(REG_CTRL, 32'h5);
        start_sweep(0, 1'b0);
        b0 = plan_field(0, 2);
        wait_edge(block_edge(b0 + 300));
        apb_expect(REG_STATUS, 32'h3, 32'h7);
        apb_write(REG_CMD, 32'h1);
        apb_expect(REG_IRQ_STATUS, 32'h4, 32'h6);
        apb_write(REG_IRQ_STATUS, 32'h4);
        wait_edge(block_edge(b0 + BLOCKS_PER_MS) + 6000);
        apb_expect(REG_STATUS, 32'h5, 32'h7);
        apb_write(REG_CMD, 32'h1);
        apb_expect(REG_IRQ_STATUS, 32'h4, 32'h6);
        wait_done(0, 1'b1);
        apb_expect(REG_IRQ_STATUS, 32'h4, 32'h4);
        apb_write(REG_IRQ_STATUS, 32'h4);

        // the re-armed capture starts at the next boundary; start and stop in one write while it runs
        step = "continuous sweep";
        b0 = plan_field(1, 2);
        wait_edge(block_edge(b0 + 200));
        apb_expect(REG_TIME_REF, b0 / BLOCKS_PER_MS, 32'hFFFF_FFFF);
        apb_expect(REG_STATUS, 32'h3, 32'h7);
        apb_write(REG_CMD, 32'h3);
        apb_expect(REG_CTRL, 32'h4, 32'hFFFF_FFFF);
        apb_expect(REG_IRQ_STATUS, 32'h4, 32'h4);
        apb_write(REG_SWEEP_CFG, 32'h4100_0200);
        apb_write(REG_CAPTURE_CFG, 32'h2);
        wait_done(1, 1'b0);
        wait_words_taken(total_words, clk_count + 20000);
        check_all_words();
        apb_expect(REG_SWEEP_CFG, 32'h4100_0200, 32'hFFFF_FFFF);
        apb_expect(REG_CAPTURE_CFG, 32'h2, 32'hFFFF_FFFF);
        apb_expect(REG_STATUS, 32'h2 << 20, 32'hFFF0_01F7);
        apb_read(REG_MS_COUNT, data);
        if (data != (clk_count - block_edge(0)) / (104 * BLOCKS_PER_MS) &&
            data + 1 != (clk_count - block_edge(0)) / (104 * BLOCKS_PER_MS))
            fail($sformatf("MS_COUNT %0d at edge %0d", data, clk_count));
        apb_write(REG_CTRL, 32'h0);
        apb_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
        apb_write(REG_CTRL, 32'h4);

        // the quiet scene drives the gain code to 63, where it stays
        step = "gain limit";
        wait_edge(window_end_edge(33) + 100);
        apb_expect(REG_AGC_GAIN, 32'h3F00, 32'h3F00);

        // start and stop in one write while idle arm one sweep and clear continuous
        step = "start and stop while idle";
        apb_write(REG_IRQ_STATUS, 32'h4);
        apb_write(REG_CTRL, 32'h5);
        apb_write(REG_CMD, 32'h3);
        apb_expect(REG_CTRL, 32'h4, 32'hFFFF_FFFF);
        apb_expect(REG_STATUS, 32'h1, 32'h1);
        apb_expect(REG_IRQ_STATUS, 32'h0, 32'h4);
    endtask

    initial begin : main
        errors = 0;
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        if (!$value$plusargs("agc_edge=%d", agc_edge))
            agc_edge = -1;
        if (test == "sweep") begin
            load_scene_run();
            power_up(SCENE_EDGE);
        end else begin
            load_plan();
            if (sweeps > 0 && plan_field(0, 0) != FIRST_EDGE)
                fail("the plan's first reset edge differs from the bench's");
            if (agc_edge >= 0 && agc_edge != FIRST_EDGE)
                fail($sformatf("+agc_edge=%0d, but the bench releases the core reset at edge %0d", agc_edge, FIRST_EDGE));
            power_up(FIRST_EDGE);
        end
        if (test == "sweep")
            run_sweep();
        else if (test == "workload")
            run_workload();
        else if (test == "slots")
            run_slots();
        else if (test == "link")
            run_link();
        else if (test == "resets")
            run_resets();
        else if (test == "regs")
            run_regs();
        else if (test == "modes")
            run_modes();
        else
            fail($sformatf("unknown test=%s", test));
        wait_clk(20);
        finish_run();
    end

endmodule
