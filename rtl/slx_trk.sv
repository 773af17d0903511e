// The tracker matches the eight templates of a plane against a new slice and
// moves each to its matched position. A pass sequencer fetches window rows and
// template rows one pass ahead of the lanes, which return the 81 SADs of a
// template in scan order to the minimum and fraction units. A template is cut
// again only when its match lies near a whole sample or has gone far, in the
// bank cycles that the fetch and the mapper leave free, and a first slice of a
// plane only cuts.
module slx_trk #(
    parameter int LANES = 64
) (
    input  logic          clk,
    input  logic          rst,

    input  logic          trk_start,
    input  logic          act_plane,
    input  logic [111:0]  act_pos,
    input  logic          act_new_pos,

    output logic          trk_pos_valid,
    output logic [111:0]  trk_pos,
    output logic          trk_first,
    output logic          disp_valid,
    output logic [2:0]    disp_index,
    output logic [7:0]    disp_x,
    output logic [7:0]    disp_y,
    output logic          trk_last_min,
    output logic          recut_reads_done,
    input  logic          map_issue,
    output logic          trk_busy,

    output logic [7:0]    trk_bank_en,
    output logic [63:0]   trk_bank_addr,
    input  logic [511:0]  fb_rdata,

    output logic [3:0]    tm_en,
    output logic [3:0]    tm_we,
    output logic [27:0]   tm_addr,
    output logic [255:0]  tm_wdata,
    input  logic [255:0]  tm_rdata
);

    localparam int ROWS = LANES / 16;
    localparam int GROUPS = 16 / ROWS;
    localparam logic [15:0] TMPL_PHASES = 16'(((1 << (2 * ROWS)) - 1) << (8 - 2 * ROWS));

    if (LANES != 32 && LANES != 64) begin : g_lanes_check
        $error("slx_trk: LANES must be 32 or 64");
    end

    // Template state of both planes
    logic        start;
    logic        start_first;
    logic [1:0]  tmpl_valid;
    logic [1:0][111:0] tmpl_pos;
    logic        plane;
    logic        new_pos;

    assign start = trk_start && !trk_busy;
    assign start_first = !tmpl_valid[act_plane];

    always_ff @(posedge clk) begin
        if (rst) begin
            tmpl_valid <= 2'b00;
            trk_pos_valid <= 1'b0;
            trk_first <= 1'b0;
        end else begin
            trk_pos_valid <= start;
            if (start) begin
                tmpl_valid[act_plane] <= 1'b1;
                trk_first <= start_first;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            plane <= act_plane;
            new_pos <= act_new_pos;
            trk_pos <= start_first ? act_pos : tmpl_pos[act_plane];
        end
    end

    // Pass sequencer
    // State (pass n, phase p) at cycle T0 + 9n + p. Template words go out at
    // phases 8 - 2*ROWS to 7 and the window fetch at phases 6 and 7, so the last
    // words of both arrive together and pass n starts at cycle T0 + 9n + 11.
    logic        seq_run;
    logic [3:0]  seq_phase;
    logic [2:0]  seq_q;
    logic [3:0]  seq_dyi;
    logic [2:0]  seq_k;
    logic        seq_pass_end;
    logic [6:0]  seq_x;
    logic [6:0]  seq_y;

    assign seq_pass_end = seq_phase == 4'd8;
    assign seq_x = trk_pos[14*seq_k +: 7];
    assign seq_y = trk_pos[14*seq_k + 7 +: 7];

    always_ff @(posedge clk) begin
        if (rst) begin
            seq_run <= 1'b0;
        end else if (start) begin
            seq_run <= !start_first;
        end else if (seq_run && seq_pass_end && seq_q == 3'(GROUPS - 1) && seq_dyi == 4'd8 && seq_k == 3'd7) begin
            seq_run <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            seq_phase <= 4'd0;
            seq_q <= 3'd0;
            seq_dyi <= 4'd0;
            seq_k <= 3'd0;
        end else if (seq_run && !seq_pass_end) begin
            seq_phase <= seq_phase + 4'd1;
        end else if (seq_run) begin
            seq_phase <= 4'd0;
            seq_q <= (seq_q == 3'(GROUPS - 1)) ? 3'd0 : seq_q + 3'd1;
            if (seq_q == 3'(GROUPS - 1)) begin
                seq_dyi <= (seq_dyi == 4'd8) ? 4'd0 : seq_dyi + 4'd1;
            end
            if (seq_q == 3'(GROUPS - 1) && seq_dyi == 4'd8) begin
                seq_k <= seq_k + 3'd1;
            end
        end
    end

    // Window fetch of the next pass
    logic        fetch_next;
    logic [6:0]  fetch_row;
    logic [3:0]  fetch_word;
    logic [3:0]  fetch_word_base;

    assign fetch_next = seq_run && (seq_phase == 4'd6 || seq_phase == 4'd7);
    assign fetch_row = seq_y + 7'(seq_dyi) - 7'd4 + 7'(seq_q) * 7'(ROWS);
    assign fetch_word_base = 4'((seq_x - 7'd4) >> 3);
    assign fetch_word = fetch_word_base + {2'b00, seq_phase == 4'd7, 1'b0};

    // Template words of the next pass
    // The words are read in slot order. Slot s meets window row y + dy - 4 + q*ROWS
    // + i with that row equal to s modulo ROWS, so it takes template row
    // q*ROWS + i.
    logic        tmpl_read_next;
    logic [1:0]  tmpl_read_slot;
    logic [1:0]  tmpl_read_offset;
    logic [3:0]  tmpl_read_row;
    logic [6:0]  tmpl_read_addr;

    assign tmpl_read_next = seq_run && TMPL_PHASES[seq_phase];
    assign tmpl_read_slot = seq_phase[2:1] - 2'(4 - ROWS);
    assign tmpl_read_offset = (tmpl_read_slot - 2'(seq_y) - 2'(seq_dyi)) & 2'(ROWS - 1);
    assign tmpl_read_row = 4'(seq_q) * 4'(ROWS) + 4'(tmpl_read_offset);
    assign tmpl_read_addr = {seq_k[2:1], tmpl_read_row, seq_phase[0]};

    // Lane sequencer, 11 cycles behind the pass sequencer
    logic        lane_go;
    logic        lane_run;
    logic [3:0]  lane_dxi;
    logic [2:0]  lane_q;
    logic [3:0]  lane_dyi;
    logic [2:0]  lane_k;
    logic [3:0]  lane_shift;
    logic        lane_pass_end;
    logic        lane_template_end;
    logic [2:0]  lane_next_k;
    logic [2:0]  lane_offset;

    assign lane_go = seq_run && seq_k == 3'd0 && seq_dyi == 4'd0 && seq_q == 3'd1 && seq_phase == 4'd1;
    assign lane_pass_end = lane_dxi == 4'd8;
    assign lane_template_end = lane_pass_end && lane_q == 3'(GROUPS - 1) && lane_dyi == 4'd8;
    assign lane_next_k = (lane_go || !lane_template_end) ? lane_k : lane_k + 3'd1;
    assign lane_offset = trk_pos[14*lane_next_k +: 3] ^ 3'b100;

    always_ff @(posedge clk) begin
        if (rst) begin
            lane_run <= 1'b0;
        end else if (lane_go) begin
            lane_run <= 1'b1;
        end else if (lane_run && lane_template_end && lane_k == 3'd7) begin
            lane_run <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (lane_go) begin
            lane_dxi <= 4'd0;
            lane_q <= 3'd0;
            lane_dyi <= 4'd0;
            lane_k <= 3'd0;
            lane_shift <= {1'b0, trk_pos[2:0] ^ 3'b100};
        end else if (lane_run && !lane_pass_end) begin
            lane_dxi <= lane_dxi + 4'd1;
            lane_shift <= lane_shift + 4'd1;
        end else if (lane_run) begin
            lane_dxi <= 4'd0;
            lane_q <= (lane_q == 3'(GROUPS - 1)) ? 3'd0 : lane_q + 3'd1;
            if (lane_q == 3'(GROUPS - 1)) begin
                lane_dyi <= (lane_dyi == 4'd8) ? 4'd0 : lane_dyi + 4'd1;
            end
            lane_k <= lane_next_k;
            lane_shift <= {1'b0, lane_offset};
        end
    end

    // Bank requests
    // The fetch has the banks in two cycles of every nine, and the re-cut reads
    // in the others.
    logic        cut_read_valid;
    logic [6:0]  cut_read_row;
    logic [3:0]  cut_read_word;
    logic        cut_read_edge;
    logic        cut_read_last;
    logic [2:0]  cut_k;
    logic        req_valid;
    logic [6:0]  req_row;
    logic [3:0]  req_word;
    logic [2:0]  req_rows;
    logic [1:0]  req_offset [4];
    logic [6:0]  req_bank_row [4];
    logic [3:0]  req_bank_word [2];
    logic [7:0]  req_en;
    logic [63:0] req_addr;

    assign req_valid = fetch_next || cut_read_valid;
    assign req_row = fetch_next ? fetch_row : cut_read_row;
    assign req_word = fetch_next ? fetch_word : cut_read_word;
    assign req_rows = fetch_next ? 3'(ROWS) : (cut_read_edge ? 3'd1 : 3'd4);

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            req_bank_word[p] = req_word + 4'(p[0] ^ req_word[0]);
        end
        for (int b = 0; b < 4; b++) begin
            req_offset[b] = 2'(b) - req_row[1:0];
            req_bank_row[b] = req_row + 7'(req_offset[b]);
            for (int p = 0; p < 2; p++) begin
                req_en[2*b + p] = req_valid && 3'(req_offset[b]) < req_rows;
                req_addr[8*(2*b + p) +: 8] = {req_bank_row[b][6:2], req_bank_word[p][3:1]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            trk_bank_en <= 8'h00;
        end else begin
            trk_bank_en <= req_en;
        end
        trk_bank_addr <= req_addr;
    end

    // Bank read tags, one stage per cycle of read latency
    logic [2:0]  bank_fetch_tag;
    logic [2:0]  bank_cut_tag;
    logic [2:0]  bank_phase_tag;
    logic [1:0]  bank_row_tag [3];
    logic [2:0]  bank_word_tag;

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_fetch_tag <= 3'b000;
            bank_cut_tag <= 3'b000;
        end else begin
            bank_fetch_tag <= {bank_fetch_tag[1:0], fetch_next};
            bank_cut_tag <= {bank_cut_tag[1:0], cut_read_valid};
        end
        bank_phase_tag[0] <= seq_phase == 4'd7;
        bank_row_tag[0] <= req_row[1:0];
        bank_word_tag[0] <= req_word[0];
        for (int i = 1; i < 3; i++) begin
            bank_phase_tag[i] <= bank_phase_tag[i - 1];
            bank_row_tag[i] <= bank_row_tag[i - 1];
            bank_word_tag[i] <= bank_word_tag[i - 1];
        end
    end

    // Read crossbar
    // Word j of bank row b comes from the bank of parity w + j. For 32 lanes the
    // two window rows are picked from the four bank rows by row number.
    logic [511:0]       bank_words;
    logic [LANES*8-1:0] window_words;
    logic [1:0]         window_offset [ROWS];
    logic [1:0]         window_bank_row [ROWS];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int j = 0; j < 2; j++) begin
                bank_words[128*b + 64*j +: 64] = fb_rdata[64*(2*b + (j ^ int'(bank_word_tag[2]))) +: 64];
            end
        end
        for (int s = 0; s < ROWS; s++) begin
            window_offset[s] = (2'(s) - bank_row_tag[2]) & 2'(ROWS - 1);
            window_bank_row[s] = bank_row_tag[2] + window_offset[s];
            window_words[128*s +: 128] = bank_words[128*window_bank_row[s] +: 128];
        end
    end

    // Template memory requests
    // A pass reads template k + 1 while template k is written, and those are
    // always in different macros of the plane.
    logic        cut_write_valid;
    logic [6:0]  cut_write_addr;
    logic [63:0] cut_write_data;
    logic        cut_write_last;
    logic [1:0]  tmpl_read_macro;
    logic [1:0]  cut_write_macro;
    logic [63:0] write_data_q;

    assign tmpl_read_macro = {plane, seq_k[0]};
    assign cut_write_macro = {plane, cut_k[0]};

    always_ff @(posedge clk) begin
        for (int m = 0; m < 4; m++) begin
            if (rst) begin
                tm_en[m] <= 1'b0;
                tm_we[m] <= 1'b0;
            end else begin
                tm_en[m] <= (tmpl_read_next && tmpl_read_macro == 2'(m)) || (cut_write_valid && cut_write_macro == 2'(m));
                tm_we[m] <= cut_write_valid && cut_write_macro == 2'(m);
            end
            tm_addr[7*m +: 7] <= (cut_write_valid && cut_write_macro == 2'(m)) ? cut_write_addr : tmpl_read_addr;
        end
        write_data_q <= cut_write_data;
    end

    assign tm_wdata = {4{write_data_q}};

    // Template read tags
    logic [2:0]  tmpl_tag;
    logic [2:0]  tmpl_last_tag;
    logic [1:0]  tmpl_macro_tag [3];

    always_ff @(posedge clk) begin
        if (rst) begin
            tmpl_tag <= 3'b000;
        end else begin
            tmpl_tag <= {tmpl_tag[1:0], tmpl_read_next};
        end
        tmpl_last_tag[0] <= seq_phase == 4'd7;
        tmpl_macro_tag[0] <= tmpl_read_macro;
        for (int i = 1; i < 3; i++) begin
            tmpl_last_tag[i] <= tmpl_last_tag[i - 1];
            tmpl_macro_tag[i] <= tmpl_macro_tag[i - 1];
        end
    end

    // Lanes and minimum
    logic        cand_valid;
    logic [15:0] cand_sad;
    logic [3:0]  cand_dxi;
    logic [3:0]  cand_dyi;
    logic [2:0]  cand_k;
    logic [3:0]  best_dxi;
    logic [3:0]  best_dyi;
    logic [15:0] best_sad;
    logic [15:0] best_left;
    logic [15:0] best_right;
    logic [15:0] best_up;
    logic [15:0] best_down;

    slx_trk_lanes #(
        .LANES (LANES)
    ) u_lanes (
        .clk        (clk),
        .rst        (rst),
        .fetch_first (bank_fetch_tag[2] && !bank_phase_tag[2]),
        .pass_load  (bank_fetch_tag[2] && bank_phase_tag[2]),
        .fetch_data (window_words),
        .tmpl_push  (tmpl_tag[2] && !tmpl_last_tag[2]),
        .tmpl_data  (tm_rdata[64*tmpl_macro_tag[2] +: 64]),
        .lane_valid (lane_run),
        .lane_shift (lane_shift),
        .lane_first (lane_q == 3'd0),
        .lane_last  (lane_q == 3'(GROUPS - 1)),
        .lane_dxi   (lane_dxi),
        .lane_dyi   (lane_dyi),
        .lane_k     (lane_k),
        .cand_valid (cand_valid),
        .cand_sad   (cand_sad),
        .cand_dxi   (cand_dxi),
        .cand_dyi   (cand_dyi),
        .cand_k     (cand_k)
    );

    slx_trk_min u_min (
        .clk        (clk),
        .cand_valid (cand_valid),
        .cand_sad   (cand_sad),
        .cand_dxi   (cand_dxi),
        .cand_dyi   (cand_dyi),
        .best_dxi   (best_dxi),
        .best_dyi   (best_dyi),
        .best_sad   (best_sad),
        .best_left  (best_left),
        .best_right (best_right),
        .best_up    (best_up),
        .best_down  (best_down)
    );

    // Template events
    // A matched template ends with its last candidate. On a first slice the
    // events are paced by the re-cut instead, one template after another, and
    // report no motion.
    logic        first_run;
    logic [2:0]  first_k;
    logic        match_event;
    logic        first_event;
    logic        event_valid;
    logic [2:0]  event_k;
    logic        cut_idle;
    logic        cut_go;
    logic        decide_wait;

    // The pose filter forms its reciprocal from trk_pos in the first 40 cycles,
    // so a first slice holds its first event until 48 cycles after the start.
    logic [5:0]  first_wait;

    assign match_event = cand_valid && cand_dxi == 4'd8 && cand_dyi == 4'd8;
    assign first_event = first_run && cut_idle && !event_valid && !decide_wait && !cut_go && first_wait[5] && first_wait[4];

    always_ff @(posedge clk) begin
        if (start) begin
            first_wait <= 6'd0;
        end else if (!(first_wait[5] && first_wait[4])) begin
            first_wait <= first_wait + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            first_run <= 1'b0;
            event_valid <= 1'b0;
            trk_last_min <= 1'b0;
        end else begin
            if (start) begin
                first_run <= start_first;
            end else if (first_event && first_k == 3'd7) begin
                first_run <= 1'b0;
            end
            event_valid <= match_event || first_event;
            trk_last_min <= (match_event && cand_k == 3'd7) || (first_event && first_k == 3'd7);
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            first_k <= 3'd0;
        end else if (first_event) begin
            first_k <= first_k + 3'd1;
        end
        if (match_event) begin
            event_k <= cand_k;
        end else if (first_event) begin
            event_k <= first_k;
        end
    end

    // Template state of both planes
    // Each entry holds a template's own imbalance, its carried fraction and the
    // samples it moved since its cut. Each plane's table is a ring read at its
    // head. A slice matches its eight templates in order, and each turns the
    // ring once, at its cut or, when it is kept, at its decision, so template k
    // is at the head from its match to its turn. A core reset leaves both
    // planes to a first slice, which writes all eight in order from wherever
    // the head is.
    logic        own_valid;
    logic [12:0] own_x;
    logic [12:0] own_y;
    logic [43:0] own_ring [2][8];
    logic [43:0] own_head;
    logic        keep_valid;
    logic [43:0] keep_state;
    logic [4:0]  fine_x;
    logic [4:0]  fine_y;

    assign own_head = own_ring[plane][0];

    slx_trk_frac u_frac (
        .clk        (clk),
        .rst        (rst),
        .start      (event_valid),
        .start_k    (event_k),
        .no_motion  (trk_first),
        .best_dxi   (best_dxi),
        .best_dyi   (best_dyi),
        .best_sad   (best_sad),
        .best_left  (best_left),
        .best_right (best_right),
        .best_up    (best_up),
        .best_down  (best_down),
        .own_x      (own_head[12:0]),
        .own_y      (own_head[25:13]),
        .carry_x    (own_head[31:26]),
        .carry_y    (own_head[37:32]),
        .disp_valid (disp_valid),
        .disp_index (disp_index),
        .disp_x     (disp_x),
        .disp_y     (disp_y),
        .fine_x     (fine_x),
        .fine_y     (fine_y)
    );

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            if ((own_valid || keep_valid) && plane == 1'(p)) begin
                for (int k = 0; k < 7; k++) begin
                    own_ring[p][k] <= own_ring[p][k + 1];
                end
                own_ring[p][7] <= own_valid ? {18'd0, own_y, own_x} : keep_state;
            end
        end
    end

    // Matched position
    // A matched template moves by its whole-sample displacement, held in
    // [4, 108]. Configured positions replace it on a first slice or when the
    // slice brings new ones.
    logic [6:0]  event_x;
    logic [6:0]  event_y;
    logic [13:0] event_act;
    logic [7:0]  moved_x;
    logic [7:0]  moved_y;
    logic [6:0]  clamped_x;
    logic [6:0]  clamped_y;
    logic [6:0]  go_x;
    logic [6:0]  go_y;
    logic [2:0]  go_k;

    assign event_x = trk_pos[14*event_k +: 7];
    assign event_y = trk_pos[14*event_k + 7 +: 7];
    assign event_act = act_pos[14*event_k +: 14];
    assign moved_x = 8'(event_x) + 8'(best_dxi) - 8'd4;
    assign moved_y = 8'(event_y) + 8'(best_dyi) - 8'd4;
    assign clamped_x = (moved_x < 8'd4) ? 7'd4 : (moved_x > 8'd108) ? 7'd108 : moved_x[6:0];
    assign clamped_y = (moved_y < 8'd4) ? 7'd4 : (moved_y > 8'd108) ? 7'd108 : moved_y[6:0];

    // Hold or cut
    // The samples moved since the cut and the part that the clamp held back
    // are formed with the minimum. The decision waits for the fraction.
    logic signed [3:0] since_x;
    logic signed [3:0] since_y;
    logic signed [3:0] held_x;
    logic signed [3:0] held_y;
    logic        hold_far;
    logic        hold_moved;
    logic        hold_back;
    logic        hold_forced;
    logic [2:0]  hold_since_x;
    logic [2:0]  hold_since_y;
    logic [5:0]  hold_carry_x;
    logic [5:0]  hold_carry_y;
    logic [25:0] hold_own;
    logic        fine;
    logic        recut;

    function automatic logic [2:0] magnitude(input logic signed [3:0] value);
        return (value < 0) ? 3'(-value) : 3'(value);
    endfunction

    assign since_x = $signed(own_head[40:38]) + $signed(4'(best_dxi) - 4'sd4);
    assign since_y = $signed(own_head[43:41]) + $signed(4'(best_dyi) - 4'sd4);
    assign held_x = $signed(4'(moved_x - 8'(clamped_x)));
    assign held_y = $signed(4'(moved_y - 8'(clamped_y)));

    always_ff @(posedge clk) begin
        if (event_valid) begin
            go_k <= event_k;
            go_x <= (trk_first || new_pos) ? event_act[6:0] : clamped_x;
            go_y <= (trk_first || new_pos) ? event_act[13:7] : clamped_y;
            hold_forced <= trk_first || new_pos;
            hold_far <= magnitude(since_x) >= 3'd4 || magnitude(since_y) >= 3'd4;
            hold_moved <= since_x != 4'sd0 || since_y != 4'sd0;
            hold_back <= magnitude(held_x) >= 3'd2 || magnitude(held_y) >= 3'd2;
            hold_since_x <= 3'(since_x - held_x);
            hold_since_y <= 3'(since_y - held_y);
            hold_carry_x <= {held_x[1:0], 4'd0};
            hold_carry_y <= {held_y[1:0], 4'd0};
            hold_own <= own_head[25:0];
        end
    end

    assign fine = ($signed(fine_x) >= -5'sd1 && $signed(fine_x) <= 5'sd1)
               && ($signed(fine_y) >= -5'sd1 && $signed(fine_y) <= 5'sd1);
    assign recut = hold_forced || hold_far || hold_back || (hold_moved && fine);
    assign keep_state = {hold_since_y, hold_since_x,
                         6'(hold_carry_y + {fine_y[4], fine_y}), 6'(hold_carry_x + {fine_x[4], fine_x}),
                         hold_own};

    always_ff @(posedge clk) begin
        if (rst) begin
            cut_go <= 1'b0;
            keep_valid <= 1'b0;
            decide_wait <= 1'b0;
        end else begin
            cut_go <= disp_valid && recut;
            keep_valid <= disp_valid && !recut;
            if (event_valid) begin
                decide_wait <= 1'b1;
            end else if (disp_valid) begin
                decide_wait <= 1'b0;
            end
        end
    end

    // Written field by field with constant indices, so that every reader of
    // the RTL updates only the template that was matched.
    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            for (int k = 0; k < 8; k++) begin
                if (disp_valid && plane == 1'(p) && go_k == 3'(k)) begin
                    tmpl_pos[p][14*k +: 14] <= {go_y, go_x};
                end
            end
        end
    end

    // Re-cut
    slx_trk_cut u_cut (
        .clk         (clk),
        .rst         (rst),
        .go          (cut_go),
        .go_k        (go_k),
        .go_x        (go_x),
        .go_y        (go_y),
        .bank_free   (!fetch_next && !map_issue),
        .read_valid  (cut_read_valid),
        .read_row    (cut_read_row),
        .read_word   (cut_read_word),
        .read_edge   (cut_read_edge),
        .read_last   (cut_read_last),
        .load        (bank_cut_tag[2]),
        .load_data   (bank_words),
        .write_valid (cut_write_valid),
        .write_addr  (cut_write_addr),
        .write_data  (cut_write_data),
        .write_last  (cut_write_last),
        .own_valid   (own_valid),
        .own_x       (own_x),
        .own_y       (own_y),
        .cut_k       (cut_k),
        .idle        (cut_idle)
    );

    // Slice progress
    logic busy_clear;
    logic last_kept;

    assign last_kept = keep_valid && go_k == 3'd7;

    always_ff @(posedge clk) begin
        if (rst) begin
            trk_busy <= 1'b0;
            recut_reads_done <= 1'b1;
            busy_clear <= 1'b0;
        end else begin
            busy_clear <= (cut_write_last && cut_k == 3'd7) || last_kept;
            if (start) begin
                trk_busy <= 1'b1;
            end else if (busy_clear) begin
                trk_busy <= 1'b0;
            end
            if (start) begin
                recut_reads_done <= 1'b0;
            end else if (trk_last_min) begin
                recut_reads_done <= 1'b1;
            end
        end
    end

    // A template write and a template read must never meet in one macro.
    assert property (@(posedge clk) disable iff (rst)
        !(tmpl_read_next && cut_write_valid && tmpl_read_macro == cut_write_macro))
        else $error("slx_trk: template read and re-cut write meet in macro %0d", cut_write_macro);

    // The last template word of a pass arrives with the second half of its window.
    assert property (@(posedge clk) disable iff (rst) (tmpl_tag[2] && tmpl_last_tag[2]) == (bank_fetch_tag[2] && bank_phase_tag[2]))
        else $error("slx_trk: template and window of a pass are out of step");

    // A ring turns once per template.
    assert property (@(posedge clk) disable iff (rst) !(own_valid && keep_valid))
        else $error("slx_trk: a cut and a kept template turn the ring together");

    // Template events are at least a template apart, so a cut is always idle when the next one starts.
    assert property (@(posedge clk) disable iff (rst) !cut_go || cut_idle)
        else $error("slx_trk: re-cut of template %0d started while busy", go_k);

endmodule
