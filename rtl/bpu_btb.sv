// Main BTB: two interleaved banks, the s2 way decode, the s3 decision and the training merge.
module bpu_btb
  import bpu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            s1_read,
  input  logic [8:0]      s1_line,          // line bits 8 to 0 of the block start
  input  logic            sweep_active,
  input  logic [7:0]      sweep_row,
  input  logic            train_read,
  input  logic            train_write,
  input  logic [19:0]     train_address,
  input  logic [3:0]      train_end,
  input  logic            train_taken,
  input  logic [2:0]      train_type,
  input  logic [14:0]     train_target,
  input  logic [15:0]     train_mask,
  input  logic [15:0]     train_taken_mask,
  input  logic            s2_valid,
  input  logic            s2_enable,
  input  address_t        s2_address,
  input  logic [3:0]      s2_entry_end,
  input  logic            s2_entry_taken,
  input  address_t        s2_entry_next,
  input  logic [7:0]      s2_tage_provided,
  input  logic [7:0]      s2_tage_direction,
  input  logic            s3_valid,
  input  logic            s3_enable,
  input  logic [46:15]    s3_upper,
  input  logic            s3_bank,          // bank of the first line
  input  logic [7:0][2:0] slot_provider,
  input  logic [7:0][2:0] slot_counter,
  output logic            s3_override_request,
  output prediction_t     s3_decision,
  output logic            s3_meta_write,
  output logic [63:0]     s3_meta
);

  logic [1:0][7:0]   bank_address;
  logic [1:0][7:0]   s1_row;
  logic [1:0][7:0]   train_row;
  logic              bank_enable;
  logic              bank_write;
  logic [1:0][127:0] read_data;
  logic [1:0][127:0] write_data;
  logic [1:0][127:0] merged;

  // MACRO PORTS
  // Bank b holds the lines with bit 0 equal to b, so bank 0 reads the next row when the block starts in bank 1.
  assign s1_row[0] = s1_line[8:1] + {7'd0, s1_line[0]};
  assign s1_row[1] = s1_line[8:1];
  assign train_row[0] = train_address[12:5] + {7'd0, train_address[4]};
  assign train_row[1] = train_address[12:5];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (sweep_active) begin
        bank_address[b] = sweep_row;
      end else if (train_read | train_write) begin
        bank_address[b] = train_row[b];
      end else begin
        bank_address[b] = s1_row[b];
      end
      write_data[b] = {128{!sweep_active}} & merged[b];
    end
  end

  assign bank_enable = sweep_active | train_read | train_write | s1_read;
  assign bank_write = sweep_active | train_write;

  bpu_sram_256x128 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address[0]),
    .write_data (write_data[0]),
    .read_data  (read_data[0])
  );

  bpu_sram_256x128 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address[1]),
    .write_data (write_data[1]),
    .read_data  (read_data[1])
  );

  // S2 WAY DECODE
  // Ways 0 to 3 are bank 0 and ways 4 to 7 bank 1. Each way is decoded and compared with the
  // carried s1 prediction as the data leave the macros, so s3 only selects.
  address_t         s2_fall_through;
  logic [3:0]       s2_start;
  logic             s2_upper_equal_first;
  logic             s2_upper_equal_second;
  logic             s2_fall_through_mismatch;
  logic [7:0]       s2_conditional_hit;
  logic [7:0]       s2_taken;
  logic [7:0]       s2_mismatch;
  logic [7:0][3:0]  s2_position;
  logic [7:0][1:0]  s2_tage_entry;
  logic [7:0][2:0]  s2_type;
  logic [7:0][1:0]  s2_bias;
  logic [7:0][14:0] s2_target;

  assign s2_fall_through = fall_through(s2_address);
  assign s2_start = s2_address[3:0];
  assign s2_upper_equal_first = (s2_address[46:15] == s2_entry_next[46:15]);
  assign s2_upper_equal_second = (s2_fall_through[46:15] == s2_entry_next[46:15]);
  assign s2_fall_through_mismatch = s2_entry_taken | (s2_entry_end != 4'd15) | (s2_fall_through != s2_entry_next);

  for (genvar i = 0; i < 8; i++) begin : g_decode
    logic [31:0] way;
    logic        first_line;
    logic        in_block;
    logic        hit;
    logic        conditional;
    logic [6:0]  line_tag;
    logic [3:0]  line_position;
    logic [2:0]  slot;
    logic        direction;
    logic        target_equal;

    assign way = read_data[i / 4][32*(i % 4) +: 32];
    assign line_position = way[23:20];
    assign first_line = (s2_address[4] == 1'(i / 4));
    assign line_tag = first_line ? s2_address[19:13] : s2_fall_through[19:13];
    assign in_block = first_line ? (line_position >= s2_start) : (line_position < s2_start);
    assign hit = way[31] & (way[30:24] == line_tag) & in_block;
    assign conditional = (way[19:17] == TYPE_CONDITIONAL);
    assign slot = {1'(i / 4), line_position[1:0]};
    assign direction = s2_tage_provided[slot] ? s2_tage_direction[slot] : way[16];
    assign target_equal = (first_line ? s2_upper_equal_first : s2_upper_equal_second) & (way[14:0] == s2_entry_next[14:0]);

    assign s2_position[i] = line_position - s2_start;
    assign s2_conditional_hit[i] = hit & conditional;
    assign s2_taken[i] = hit & (!conditional | direction);
    assign s2_mismatch[i] = !s2_entry_taken | (s2_position[i] != s2_entry_end) | !target_equal;
    assign s2_tage_entry[i] = line_position[1:0];
    assign s2_type[i] = way[19:17];
    assign s2_bias[i] = way[16:15];
    assign s2_target[i] = way[14:0];
  end

  // Way a comes before way b (a < b) when its position is not higher, so ties go to the lower way.
  logic [27:0] s2_before;

  always_comb begin
    int pair;
    pair = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        if (b > a) begin
          s2_before[pair] = (s2_position[a] <= s2_position[b]);
          pair = pair + 1;
        end
      end
    end
  end

  // S2 CAPTURE
  logic             s3_fall_through_mismatch;
  address_t         s3_fall_through;
  logic [7:0]       s3_conditional_hit;
  logic [7:0]       s3_taken;
  logic [7:0]       s3_mismatch;
  logic [7:0][3:0]  s3_position;
  logic [7:0][1:0]  s3_tage_entry;
  logic [7:0][2:0]  s3_type;
  logic [7:0][1:0]  s3_bias;
  logic [7:0][14:0] s3_target;
  logic [27:0]      s3_before;

  bpu_gated_register #(
    .WIDTH (1 + 47 + 8 * 29 + 28)
  ) u_s3_capture (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (s2_valid & s2_enable),
    .data_in  ({s2_fall_through_mismatch, s2_fall_through, s2_conditional_hit, s2_taken, s2_mismatch, s2_position,
                s2_tage_entry, s2_type, s2_bias, s2_target, s2_before}),
    .data_out ({s3_fall_through_mismatch, s3_fall_through, s3_conditional_hit, s3_taken, s3_mismatch, s3_position,
                s3_tage_entry, s3_type, s3_bias, s3_target, s3_before})
  );

  // S3 SELECT
  // The first taken way, one-hot
  logic [7:0] selected;
  logic       any_taken;
  logic       first_line_selected;

  // blocks[8 * b + a] is set when taken way a lies ahead of way b
  always_comb begin
    int pair;
    logic [63:0] blocks;
    blocks = '0;
    pair = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        if (b > a) begin
          blocks[8 * b + a] = s3_taken[a] & s3_before[pair];
          blocks[8 * a + b] = s3_taken[b] & !s3_before[pair];
          pair = pair + 1;
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      selected[i] = s3_taken[i] & !(|((blocks >> (8 * i)) & 64'hff));
    end
  end

  assign any_taken = |s3_taken;
  assign first_line_selected = s3_bank ? (|selected[7:4]) : (|selected[3:0]);

  // S3 OVERRIDE
  // Each way was compared with the carried prediction in s2, so the override is one AND-OR.
  assign s3_override_request = s3_valid & s3_enable & ((|(selected & s3_mismatch)) | (!any_taken & s3_fall_through_mismatch));

  // S3 DECISION
  logic [3:0]  first_position;
  logic [2:0]  winner_type;
  logic [14:0] winner_target;
  logic [15:0] up_to_end;
  logic [15:0] conditional_positions;
  logic [7:0]  within_end;

  always_comb begin
    first_position = '0;
    winner_type = '0;
    winner_target = '0;
    for (int i = 0; i < 8; i++) begin
      first_position = first_position | ({4{selected[i]}} & s3_position[i]);
      winner_type = winner_type | ({3{selected[i]}} & s3_type[i]);
      winner_target = winner_target | ({15{selected[i]}} & s3_target[i]);
    end
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      up_to_end[p] = !any_taken | (4'(p) <= first_position);
    end
    conditional_positions = '0;
    for (int i = 0; i < 8; i++) begin
      within_end[i] = up_to_end[s3_position[i]];
      conditional_positions = conditional_positions | ({16{s3_conditional_hit[i]}} & (16'd1 << s3_position[i]));
    end
  end

  // The upper target bits of a way in the second line are those of the fall-through address.
  assign s3_decision.source = SOURCE_S3;
  assign s3_decision.mask = conditional_positions & up_to_end;
  assign s3_decision.branch_type = winner_type;
  assign s3_decision.taken = any_taken;
  assign s3_decision.end_position = any_taken ? first_position : 4'd15;
  assign s3_decision.next[46:15] = first_line_selected ? s3_upper : s3_fall_through[46:15];
  assign s3_decision.next[14:0] = any_taken ? winner_target : s3_fall_through[14:0];

  // S3 FIRST HIT
  // Lowest hit of any type, for the training decision
  logic [7:0] s3_hit;
  logic [7:0] first_hit;
  logic [7:0] first_byte;

  assign s3_hit = s3_conditional_hit | s3_taken;

  always_comb begin
    int pair;
    logic [63:0] ahead;
    ahead = '0;
    pair = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        if (b > a) begin
          ahead[8 * b + a] = s3_hit[a] & s3_before[pair];
          ahead[8 * a + b] = s3_hit[b] & !s3_before[pair];
          pair = pair + 1;
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      first_hit[i] = s3_hit[i] & !(|((ahead >> (8 * i)) & 64'hff));
    end
  end

  always_comb begin
    first_byte = {|s3_hit, 7'd0};
    for (int i = 0; i < 8; i++) begin
      first_byte[6:0] = first_byte[6:0] | ({7{first_hit[i]}} & {s3_type[i], s3_position[i]});
    end
  end

  // S3 META WORD
  // Lowest conditional hit per slot
  for (genvar j = 0; j < 8; j++) begin : g_slot
    logic [3:0]      qualifies;
    logic [3:0]      chosen;
    logic [3:0][3:0] position;
    logic [3:0][1:0] bias;
    logic [1:0]      chosen_bias;
    logic [2:0]      counter_field;

    for (genvar w = 0; w < 4; w++) begin : g_way
      assign qualifies[w] = s3_conditional_hit[4*(j/4)+w] & (s3_tage_entry[4*(j/4)+w] == 2'(j % 4)) & within_end[4*(j/4)+w];
      assign position[w] = s3_position[4*(j/4)+w];
      assign bias[w] = s3_bias[4*(j/4)+w];
    end

    always_comb begin
      chosen_bias = '0;
      for (int w = 0; w < 4; w++) begin
        chosen[w] = qualifies[w];
        for (int v = 0; v < 4; v++) begin
          if ((v < w) && qualifies[v] && (position[v] <= position[w])) begin
            chosen[w] = 1'b0;
          end
          if ((v > w) && qualifies[v] && (position[v] < position[w])) begin
            chosen[w] = 1'b0;
          end
        end
        chosen_bias = chosen_bias | ({2{chosen[w]}} & bias[w]);
      end
    end

    assign counter_field = (slot_provider[j] != 3'd0) ? slot_counter[j] : {1'b0, chosen_bias};
    assign s3_meta[8*j +: 7] = {7{|qualifies}} & {counter_field, slot_provider[j], 1'b1};
    assign s3_meta[8*j+7] = first_byte[j];
  end

  assign s3_meta_write = s3_valid & s3_enable;

  // TRAINING MERGE
  // Read in R, written in W
  logic [7:0]      train_at_end;
  logic [7:0]      way_invalid;
  logic [6:0]      train_tag_first;
  logic [6:0]      train_tag_second;
  logic [3:0]      train_slot;
  logic [4:0]      allocate_sum;
  logic            allocate;
  logic            allocate_bank;
  logic [31:0]     allocate_way;
  logic [1:0][1:0] allocate_index;
  logic [1:0][1:0] allocate_pointer;

  assign train_slot = train_address[3:0];
  assign train_tag_first = train_address[19:13];
  assign train_tag_second = train_address[19:13] + {6'd0, &train_address[12:4]};

  for (genvar i = 0; i < 8; i++) begin : g_merge
    logic [31:0] read_way;
    logic [31:0] updated;
    logic        first_line;
    logic        in_block;
    logic        match;
    logic [3:0]  position;
    logic [1:0]  bias_moved;

    assign read_way = read_data[i / 4][32*(i % 4) +: 32];
    assign first_line = (train_address[4] == 1'(i / 4));
    assign in_block = first_line ? (read_way[23:20] >= train_slot) : (read_way[23:20] < train_slot);
    assign position = read_way[23:20] - train_slot;
    assign match = read_way[31] & (read_way[30:24] == (first_line ? train_tag_first : train_tag_second)) & in_block & (position <= train_end);
    assign train_at_end[i] = match & (position == train_end);
    assign way_invalid[i] = !read_way[31];
    assign bias_moved = train_taken_mask[position] ? count_up_2(read_way[16:15]) : count_down_2(read_way[16:15]);

    always_comb begin
      updated = read_way;
      if (train_at_end[i] & train_taken) begin
        updated[19:17] = train_type;
        updated[14:0] = train_target;
        if (train_type == TYPE_CONDITIONAL) begin
          updated[16:15] = bias_moved;
        end
      end else if (match & train_mask[position]) begin
        updated[19:17] = TYPE_CONDITIONAL;
        updated[16:15] = bias_moved;
      end else if (match) begin
        updated[31] = 1'b0;
      end
    end

    assign merged[i / 4][32*(i % 4) +: 32] = (allocate & (allocate_bank == 1'(i / 4)) & (allocate_index[i / 4] == 2'(i % 4))) ? allocate_way : updated;
  end

  // Allocation
  assign allocate = train_taken & !(|train_at_end);
  assign allocate_sum = {1'b0, train_slot} + {1'b0, train_end};
  assign allocate_bank = train_address[4] ^ allocate_sum[4];
  assign allocate_way = {1'b1, allocate_sum[4] ? train_tag_second : train_tag_first, allocate_sum[3:0], train_type,
                         (train_type == TYPE_CONDITIONAL) ? 2'd2 : 2'd3, train_target};

  for (genvar b = 0; b < 2; b++) begin : g_allocate
    always_comb begin
      allocate_index[b] = allocate_pointer[b];
      for (int w = 3; w >= 0; w--) begin
        if (way_invalid[4*b+w]) begin
          allocate_index[b] = 2'(w);
        end
      end
    end
  end

  // ALLOCATION POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (train_write & allocate & (allocate_bank == 1'(b)) & !(|way_invalid[4*b +: 4])) begin
          allocate_pointer[b] <= allocate_pointer[b] + 2'd1;
        end
      end
    end
  end

endmodule
