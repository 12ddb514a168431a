`timescale 1ns/1ps

module fe_adc (
    input  wire       CLK,
    output reg  [3:0] SMP_I,
    output reg  [3:0] SMP_Q,
    output reg        SMP_VALID,
    input  wire [5:0] GAIN
);

    localparam integer SCENE_DEPTH = 262144;
    localparam integer WINDOW = 1024;

    reg [24:0] scene [0:SCENE_DEPTH-1];
    reg [1023:0] scene_path;
    integer scene_length;
    integer adc_scale;
    integer clock_edge;
    integer index;

    // optional loop check: the core leaves reset once, at the edge given by +agc_edge
    integer agc_edge;
    integer agc_low;
    integer agc_high;
    integer agc_check;
    integer first_sample;
    integer outer_count;
    integer expected_gain;
    integer previous_gain;
    integer window_end_edge;
    integer agc_errors;
    integer agc_steps;

    function integer to_code;
        input [11:0] analog;
        input integer gain;
        integer value;
        begin
            value = $signed(analog) * adc_scale * (gain + 16);
            value = value >>> 8;
            if (value > 7)
                value = 7;
            if (value < -8)
                value = -8;
            to_code = value;
        end
    endfunction

    function integer is_outer;
        input [3:0] code;
        begin
            is_outer = (code[3] != code[2]) ? 1 : 0;
        end
    endfunction

    task agc_fail;
        input [8*64-1:0] what;
        begin
            agc_errors = agc_errors + 1;
            if (agc_errors <= 5)
                $error("fe_adc: %0s at edge %0d: GAIN %0d, expected %0d (previous %0d)",
                       what, clock_edge, GAIN, expected_gain, previous_gain);
        end
    endtask

    initial begin
        SMP_I = 4'd0;
        SMP_Q = 4'd0;
        SMP_VALID = 1'b0;
        clock_edge = 0;
        for (index = 0; index < SCENE_DEPTH; index = index + 1)
            scene[index] = 25'h1000000;
        if (!$value$plusargs("scene=%s", scene_path))
            scene_path = "tests/cases/scene_a/adc.hex";
        $readmemh(scene_path, scene);
        scene_length = 0;
        while (scene_length < SCENE_DEPTH && !scene[scene_length][24])
            scene_length = scene_length + 1;
        if (scene_length == 0)
            $fatal(1, "fe_adc: scene %0s holds no samples", scene_path);
        if (!$value$plusargs("adc_scale=%d", adc_scale))
            adc_scale = 1;

        agc_check = $value$plusargs("agc_edge=%d", agc_edge);
        if (agc_check == 0)
            agc_edge = 0;
        if (!$value$plusargs("agc_low=%d", agc_low))
            agc_low = 300;
        if (!$value$plusargs("agc_high=%d", agc_high))
            agc_high = 500;
        first_sample = 0;
        while (13 * first_sample + 13 < agc_edge + 3)
            first_sample = first_sample + 1;
        outer_count = 0;
        expected_gain = 32;
        previous_gain = 32;
        window_end_edge = -100;
        agc_errors = 0;
        agc_steps = 0;
    end

    // sample k leaves at edge 13k + 12 with the gain held before that edge
    always @(posedge CLK) begin : play
        integer k;
        integer line;
        integer code_i;
        integer code_q;
        if (clock_edge % 13 == 12) begin
            k = clock_edge / 13;
            line = k % scene_length;
            code_i = to_code(scene[line][23:12], GAIN);
            code_q = to_code(scene[line][11:0], GAIN);
            SMP_I <= code_i[3:0];
            SMP_Q <= code_q[3:0];
            SMP_VALID <= 1'b1;
            if (agc_check != 0 && k >= first_sample) begin
                outer_count = outer_count + is_outer(code_i[3:0]) + is_outer(code_q[3:0]);
                if ((k - first_sample) % WINDOW == WINDOW - 1) begin
                    previous_gain = expected_gain;
                    if (outer_count > agc_high && expected_gain > 0)
                        expected_gain = expected_gain - 1;
                    else if (outer_count < agc_low && expected_gain < 63)
                        expected_gain = expected_gain + 1;
                    outer_count = 0;
                    window_end_edge = clock_edge;
                    agc_steps = agc_steps + 1;
                    if (expected_gain != previous_gain && (expected_gain == 0 || expected_gain == 63))
                        $display("fe_adc: gain code %0d after window %0d", expected_gain, agc_steps);
                end
            end
        end else begin
            SMP_VALID <= 1'b0;
        end

        // the new code must be on the pin before the fifth edge after the sample left
        if (agc_check != 0 && clock_edge >= agc_edge) begin
            if (clock_edge <= window_end_edge + 1) begin
                if (GAIN != previous_gain)
                    agc_fail("gain code changed before the window ended");
            end else if (clock_edge <= window_end_edge + 4) begin
                if (GAIN != expected_gain && GAIN != previous_gain)
                    agc_fail("gain step to a wrong code");
            end else if (GAIN != expected_gain) begin
                if (clock_edge == window_end_edge + 5)
                    agc_fail("gain code late");
                else
                    agc_fail("gain code changed outside a window end");
            end
        end

        clock_edge = clock_edge + 1;
    end

endmodule
