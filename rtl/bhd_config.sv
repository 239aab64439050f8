// Configuration packet parser, registers, status counters and the reply queue.
module bhd_config #(
    parameter int TEMPLATES = 24
) (
    input  logic             clk,
    input  logic             rst_n,

    // HIT STREAM PORTS
    input  logic             hit_valid,
    input  logic             hit_config,
    input  logic [31:0]      hit_data,
    input  logic [1:0]       input_phase,

    // COUNT WORDS
    output logic             count_present,
    output logic [31:0]      count_word,

    // TEMPLATE COMMIT
    output logic             template_commit,
    output logic [7:0]       template_index,
    output logic             template_enable,
    output logic [63:0]      template_bounds,

    // WRITTEN SETTINGS
    output logic [3:0][7:0]  gain,
    output logic [3:0][7:0]  offset,
    output logic [3:0]       shift,
    output logic             run,

    // STATUS INPUTS
    input  logic             synced,
    input  logic             learning,
    input  logic             mask_valid,

    // COUNTER EVENTS
    input  logic             marker_error,
    input  logic [1:0]       dropped_crossings,
    input  logic             near_overflow,
    input  logic             far_overflow,

    // REPLY QUEUE
    output logic [31:0]      reply_data,
    output logic             reply_ready,
    input  logic             reply_pop
);

    localparam logic [6:0] OPCODE_TEMPLATE  = 7'h01;
    localparam logic [6:0] OPCODE_THRESHOLD = 7'h02;
    localparam logic [6:0] OPCODE_SHIFT     = 7'h03;
    localparam logic [6:0] OPCODE_CONTROL   = 7'h04;
    localparam logic [6:0] OPCODE_READ      = 7'h05;
    localparam logic [3:0] REVISION         = 4'd1;  // release 1.1

    logic             input_valid;
    logic             input_config;
    logic [31:0]      input_data;
    logic             config_word;
    logic             header;
    logic [6:0]       opcode;
    logic [7:0]       index;
    logic [15:0]      argument;
    logic [2:0]       remaining;
    logic             packet_discard;
    logic [7:0]       packet_index;
    logic             packet_enable;
    logic [47:0]      collected;
    logic             commit_pending;
    logic             commit_armed;
    logic [1:0]       packet_error_count;
    logic             stray_word;
    logic             read_request;
    logic [31:0]      read_value;
    logic [15:0]      marker_errors;
    logic [15:0]      dropped_count;
    logic [15:0]      packet_errors;
    logic [15:0]      stray_words;
    logic [15:0]      queue_overflows;
    logic [15:0]      dropped_words;
    logic [3:0][31:0] queue_entry;
    logic [1:0]       queue_head;
    logic [2:0]       queue_fill;
    logic             queue_push;
    logic             queue_overflow;

    function automatic logic [15:0] saturating_add(logic [15:0] count, logic [1:0] increment);
        logic [16:0] sum;
        sum = {1'b0, count} + 17'(increment);
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    // INPUT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid  <= 1'b0;
            input_config <= 1'b0;
            input_data   <= '0;
        end else begin
            input_valid  <= hit_valid;
            input_config <= hit_config;
            if (hit_valid) begin
                input_data <= hit_data;
            end
        end
    end

    assign count_present = input_valid & !input_config;
    assign count_word = input_data;

    // WORD DECODE
    assign config_word = input_valid && input_config && input_phase != 2'd0;
    assign header = input_data[31];
    assign opcode = input_data[30:24];
    assign index = input_data[23:16];
    assign argument = input_data[15:0];
    assign read_request = config_word && header && opcode == OPCODE_READ;

    // Count words with the marker are phase 0 by definition, so only plain count words
    // can be stray.
    assign stray_word = input_valid && (input_config ? input_phase == 2'd0 : input_phase != 2'd0);

    always_comb begin
        packet_error_count = 2'd0;
        if (config_word) begin
            if (header) begin
                if (remaining != 3'd0) begin
                    packet_error_count = packet_error_count + 2'd1;
                end
                if (opcode == OPCODE_TEMPLATE && 32'(index) >= TEMPLATES) begin
                    packet_error_count = packet_error_count + 2'd1;
                end
                if (opcode == OPCODE_THRESHOLD && index >= 8'd4) begin
                    packet_error_count = packet_error_count + 2'd1;
                end
                if (opcode == 7'h00 || opcode > OPCODE_READ) begin
                    packet_error_count = packet_error_count + 2'd1;
                end
            end else if (remaining == 3'd0) begin
                packet_error_count = 2'd1;
            end
        end
    end

    // PACKET PARSER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining      <= 3'd0;
            packet_discard <= 1'b0;
            packet_index   <= '0;
            packet_enable  <= 1'b0;
            collected      <= '0;
            gain           <= '0;
            offset         <= '0;
            shift          <= '0;
            run            <= 1'b0;
        end else if (config_word && header) begin
            remaining <= 3'd0;
            case (opcode)
                OPCODE_TEMPLATE: begin
                    remaining      <= 3'd4;
                    packet_discard <= 32'(index) >= TEMPLATES;
                    packet_index   <= index;
                    packet_enable  <= argument[0];
                end
                OPCODE_THRESHOLD: begin
                    if (index < 8'd4) begin
                        gain[index[1:0]]   <= argument[7:0];
                        offset[index[1:0]] <= argument[15:8];
                    end
                end
                OPCODE_SHIFT: begin
                    shift <= argument[3:0];
                end
                OPCODE_CONTROL: begin
                    run <= argument[0];
                end
                default: begin
                end
            endcase
        end else if (config_word && remaining != 3'd0) begin
            remaining <= remaining - 3'd1;
            collected <= {input_data[15:0], collected[47:16]};
        end
    end

    // TEMPLATE COMMIT
    // A template completed in window S is armed in the next pass A and committed at the
    // end of the following pass C, which is the boundary between crossings S and S + 1.
    // A marker that sets the phase back to 0 before pass C commits the armed template
    // in its own cycle, so that markers two cycles apart neither hold the template back
    // nor let the next template packet replace it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending  <= 1'b0;
            commit_armed    <= 1'b0;
            template_index  <= '0;
            template_enable <= 1'b0;
            template_bounds <= '0;
        end else if (config_word && !header && remaining == 3'd1 && !packet_discard) begin
            commit_pending  <= 1'b1;
            commit_armed    <= 1'b0;
            template_index  <= packet_index;
            template_enable <= packet_enable;
            template_bounds <= {input_data[15:0], collected};
        end else if (template_commit) begin
            commit_pending <= 1'b0;
            commit_armed   <= 1'b0;
        end else if (commit_pending && input_phase == 2'd0) begin
            commit_armed <= 1'b1;
        end
    end

    assign template_commit = commit_armed && input_phase != 2'd1;

    // STATUS REGISTERS
    always_comb begin
        case (index)
            8'd0:    read_value = {8'hB4, 8'(TEMPLATES), 8'd0, REVISION, mask_valid, learning, synced, run};
            8'd1:    read_value = {16'd0, marker_errors};
            8'd2:    read_value = {16'd0, dropped_count};
            8'd3:    read_value = {16'd0, packet_errors};
            8'd4:    read_value = {16'd0, stray_words};
            8'd5:    read_value = {16'd0, queue_overflows};
            8'd6:    read_value = {16'd0, dropped_words};
            8'd7:    read_value = {28'd0, shift};
            8'd8:    read_value = {16'd0, offset[0], gain[0]};
            8'd9:    read_value = {16'd0, offset[1], gain[1]};
            8'd10:   read_value = {16'd0, offset[2], gain[2]};
            8'd11:   read_value = {16'd0, offset[3], gain[3]};
            default: read_value = 32'd0;
        endcase
    end

    // COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_errors   <= '0;
            dropped_count   <= '0;
            packet_errors   <= '0;
            stray_words     <= '0;
            queue_overflows <= '0;
            dropped_words   <= '0;
        end else begin
            marker_errors   <= saturating_add(marker_errors, {1'b0, marker_error});
            dropped_count   <= saturating_add(dropped_count, dropped_crossings);
            packet_errors   <= saturating_add(packet_errors, packet_error_count);
            stray_words     <= saturating_add(stray_words, {1'b0, stray_word});
            queue_overflows <= saturating_add(queue_overflows, {1'b0, queue_overflow});
            dropped_words   <= saturating_add(dropped_words, 2'(near_overflow) + 2'(far_overflow));
        end
    end

    // REPLY QUEUE
    assign queue_overflow = read_request && queue_fill == 3'd4 && !reply_pop;
    assign queue_push = read_request && !queue_overflow;
    assign reply_ready = queue_fill != 3'd0;
    assign reply_data = queue_entry[queue_head];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_entry <= '0;
            queue_head  <= '0;
            queue_fill  <= '0;
        end else begin
            if (queue_push) begin
                queue_entry[2'(queue_head + queue_fill[1:0])] <= read_value;
            end
            if (reply_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_fill <= queue_fill + 3'(queue_push) - 3'(reply_pop);
        end
    end

endmodule
