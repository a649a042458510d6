module read_register_proof (
    input logic        rst_n,
    input logic        scan_en,
    input logic        cfg_req,
    input logic        cfg_write,
    input logic [4:0]  cfg_addr,
    input logic [31:0] cfg_wdata,
    input logic [31:0] time_tag,
    input logic        ka_dump,
    input logic        ka_residual_valid,
    input logic [31:0] ka_range_residual,
    input logic [31:0] ka_doppler_residual,
    input logic        ka_carrier_lock,
    input logic        ka_range_lock,
    input logic        x_residual_valid,
    input logic [31:0] x_range_residual,
    input logic [31:0] x_doppler_residual,
    input logic        x_carrier_lock,
    input logic        x_range_lock,
    input logic        ka_prediction_step_valid,
    input logic [31:0] ka_doppler_rate_step,
    input logic [31:0] ka_doppler_accel_step,
    input logic [31:0] ka_predicted_doppler_rate,
    input logic [31:0] x_predicted_doppler_rate
);

    (* gclk *) logic global_clock;
    logic clk = 1'b0;
    logic started = 1'b0;

    always_ff @(posedge global_clock) begin
        clk <= !clk;
        started <= 1'b1;
    end

    always_comb
        if (!started)
            assume (!rst_n);

    always_comb
        assume (!scan_en);

    nav_filter u_filter (
        .*,
        .clk               (clk),
        .cfg_ack           (),
        .cfg_rdata         (),
        .prediction_switch (),
        .prediction_bank   (),
        .ka_aid_word       (),
        .ka_aid_active     (),
        .x_aid_word        (),
        .x_aid_active      ()
    );

    // The mutant differs from the filter only in its read register, whose word reaches nothing but
    // the three operands, the history write data and the window read. It writes where the filter
    // writes, so its macro holds the same words, and it reads at least where the filter reads. It
    // therefore takes the macro's free word, which is the filter's where both registers load.
    localparam logic [3:0] MEMORY = 4'd0;

    logic        mutant_enable;
    logic        mutant_pending;
    logic [31:0] mutant_read_data;
    logic [31:0] mutant_operand_a;
    logic [31:0] mutant_operand_b;
    logic [31:0] mutant_a_value;
    logic [31:0] mutant_b_value;
    logic [31:0] mutant_c_value;

    // port 0 select and read flag of the mutant
`ifdef HISTORY
    assign mutant_enable = (u_filter.history_active && !u_filter.active) || u_filter.state_enable;
`elsif HISTORY_FAULT
    assign mutant_enable = ((u_filter.history_active && !u_filter.active) || u_filter.state_enable) &&
                           !(u_filter.window_go && !u_filter.window_history);
`else
    assign mutant_enable = u_filter.state_enable;
`endif

    always_ff @(posedge clk) begin
`ifdef READ_FLAG
        mutant_pending <= mutant_enable;
`elsif READ_FLAG_FAULT
        mutant_pending <= 1'b0;
`else
        mutant_pending <= mutant_enable && !u_filter.state_write;
`endif
        if (mutant_pending) begin
            mutant_read_data <= u_filter.state_memory.macro_data;
        end
    end

    // operands from the mutant's read word
    assign mutant_a_value = u_filter.frame_a_seed ? u_filter.a_value : mutant_read_data;
    assign mutant_b_value = (u_filter.frame_b_source == MEMORY) ? mutant_read_data : u_filter.b_value;
    assign mutant_c_value = ({1'b0, u_filter.execute_c_source} == MEMORY) ? mutant_read_data : u_filter.c_value;

    always_ff @(posedge u_filter.clk_datapath) begin
        if (u_filter.active && u_filter.slot == 2'd2) begin
            mutant_operand_a <= {mutant_a_value[31] ^ u_filter.frame_negate, mutant_a_value[30:0]};
        end
        if (u_filter.active && u_filter.slot == 2'd3) begin
            mutant_operand_b <= mutant_b_value;
        end
    end

    // every place where the read word is taken
    logic operands_agree;
    logic history_agrees;
    logic window_agrees;

    assign operands_agree = !u_filter.fma_in_valid || (mutant_operand_a == u_filter.operand_a &&
                                                       mutant_operand_b == u_filter.operand_b &&
                                                       mutant_c_value == u_filter.c_value);
    assign history_agrees = !(u_filter.history_enable && u_filter.history_write) ||
                            u_filter.history_step < 3'd2 || mutant_read_data == u_filter.state_read_data;
    assign window_agrees = !(u_filter.window_read_wait[1] && !u_filter.window_read_history) ||
                           mutant_read_data == u_filter.state_read_data;

    always_comb
        assert (operands_agree && history_agrees && window_agrees);

endmodule
