// Training: stages A and B over the resolve queue, update decision and table update sequence.
module bpu_train
  import bpu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            resolve_valid,
  input  logic [95:0]     resolve_packet,
  input  logic            redirect_valid,
  input  logic            meta_port_busy,
  input  ftq_index_t      commit_pointer,
  input  ftq_index_t      fetch_pointer,
  input  logic [3:0]      entry_end,
  input  logic            entry_taken,
  input  address_t        entry_next,
  input  logic [19:0]     meta1_address,
  input  logic [63:0]     meta2,
  input  logic [63:0]     meta3,
  input  logic [57:0]     meta4,
  input  logic            meta_s2_valid,
  input  logic            meta_s3_valid,
  input  logic            meta_s4_valid,
  input  logic            btb_enable,
  input  logic [3:0]      tage_enable,
  input  logic [2:0]      ittage_enable,
  input  logic            ubtb_enable,
  output logic            meta_read_request,
  output logic [5:0]      meta_read_slot,
  output logic [5:0]      entry_slot,
  output logic            commit_valid,
  output ftq_index_t      commit_index,
  output logic            ubtb_update,
  output logic [15:0]     ubtb_tag,
  output logic            config_write,
  output logic [67:0]     config_packet,
  output logic            error,
  output logic            credit,
  output logic            hold,
  output logic            table_read,
  output logic            btb_write,
  output logic [19:0]     block_address,
  output logic [3:0]      resolved_end,
  output logic            resolved_taken,
  output logic [2:0]      resolved_type,
  output address_t        resolved_target,
  output logic [15:0]     resolved_mask,
  output logic [15:0]     resolved_taken_mask,
  output logic [3:0]      tage_write,
  output logic [3:0][7:0] tage_index,
  output logic [3:0][7:0] tage_tag,
  output logic [7:0]      slot_paired,
  output logic [7:0]      slot_direction,
  output logic [7:0]      slot_used,
  output logic [7:0]      slot_predicted,
  output logic [7:0][2:0] slot_provider,
  output logic [2:0]      ittage_write,
  output logic [2:0][7:0] ittage_index,
  output logic [2:0][9:0] ittage_tag,
  output logic [1:0]      ittage_provider,
  output logic            next_differs
);

  logic [94:0] packet;
  logic [94:0] a_packet;
  logic        queue_drop;
  logic        pop;
  logic        b_busy;
  logic        b_first;
  logic        update_pending;
  logic        write_phase;
  logic        read_phase;
  logic        redirect_before;
  logic        a_valid;
  logic        a_read;
  logic        move;
  logic        in_queue;
  logic        decide;
  logic        commit_inside;
  logic        update_needed;
  logic        start_update;

  // RESOLVE QUEUE
  bpu_resolve_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .packet_valid    (resolve_valid),
    .packet          (resolve_packet),
    .pop             (pop),
    .second_selected (b_busy),
    .head_packet     (packet),
    .selected_valid  (a_valid),
    .selected_packet (a_packet),
    .drop            (queue_drop),
    .credit          (credit)
  );

  // PACKET FIELDS
  assign resolved_end = packet[10:7];
  assign resolved_taken = packet[11];
  assign resolved_type = packet[14:12];
  assign resolved_target = packet[61:15];
  assign resolved_mask = packet[77:62];
  assign resolved_taken_mask = packet[93:78];
  assign config_packet = packet[67:0];

  // STAGE A
  assign meta_read_request = a_valid;
  assign meta_read_slot = a_packet[5:0];
  assign entry_slot = a_packet[5:0];
  assign a_read = a_valid & !meta_port_busy;
  assign move = a_read & (!b_busy | pop);

  // PACKET AGAINST ITS ENTRY
  // Compared in A and registered, so that no packet or FTQ read lies in front of B's pop. An entry
  // whose fields change at the edge between A's read and B's first cycle leaves the commit window at
  // that edge, so B never uses a stale compare.
  logic       a_next_differs;
  logic       a_target_low_equal;
  logic       a_mispredicted;
  ftq_index_t b_index;
  logic       b_config;
  logic       b_mispredicted;
  logic       b_next_differs;
  logic       b_target_low_equal;
  logic       b_indirect_taken;

  // A block predicted not taken always ends at 15 with next A + 16, so next needs comparing only when taken.
  assign a_next_differs = (entry_next != a_packet[61:15]);
  assign a_target_low_equal = (entry_next[14:0] == a_packet[29:15]);
  assign a_mispredicted = (entry_end != a_packet[10:7]) | (entry_taken != a_packet[11]) | (a_packet[11] & a_next_differs);

  always_ff @(posedge clk) begin
    if (a_read) begin
      b_index <= a_packet[6:0];
      b_config <= a_packet[94];
      b_mispredicted <= a_mispredicted;
      b_next_differs <= a_next_differs;
      b_target_low_equal <= a_target_low_equal;
      b_indirect_taken <= a_packet[11] & is_indirect(a_packet[14:12]);
    end
  end

  // STAGE B DECISION
  logic       weak_tage;
  logic       weak_ittage;
  logic [7:0] slot_weak;

  assign decide = b_busy & b_first;
  assign in_queue = in_window(b_index, commit_pointer, fetch_pointer);
  assign commit_inside = decide & !b_config & in_queue;
  assign config_write = decide & b_config;
  assign commit_valid = commit_inside;
  assign commit_index = b_index;

  // Weak counters
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (meta3[8*j+1 +: 3] != 3'd0) begin
        slot_weak[j] = meta3[8*j] & (meta3[8*j+4 +: 3] != 3'd0) & (meta3[8*j+4 +: 3] != 3'd7);
      end else begin
        slot_weak[j] = meta3[8*j] & (meta3[8*j+4 +: 2] != 2'd0) & (meta3[8*j+4 +: 2] != 2'd3);
      end
    end
  end

  assign weak_tage = meta_s2_valid & meta_s3_valid & (|slot_weak);
  assign weak_ittage = meta_s4_valid & b_indirect_taken & (meta4[55:54] != 2'd0) & (meta4[57:56] != 2'd3);

  // Tables that can change
  // Judged on the rows as the prediction saw them, from the s3 word's first-hit byte and slots.
  logic [7:0]  first_byte;
  logic        hit_before;
  logic        hit_at;
  logic        direct_type;
  logic        way_kept;
  logic [15:0] up_to_end;
  logic [15:0] resolved_conditional;
  logic        btb_change;
  logic        tage_change;
  logic        ittage_change;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      first_byte[j] = meta3[8*j+7];
    end
    for (int r = 0; r < 16; r++) begin
      up_to_end[r] = (4'(r) <= resolved_end);
    end
  end

  assign resolved_conditional = resolved_mask & up_to_end;

  assign hit_before = first_byte[7] & (first_byte[3:0] < resolved_end);
  assign hit_at = first_byte[7] & (first_byte[3:0] == resolved_end);
  assign direct_type = (resolved_type == 3'd1) | (resolved_type == 3'd2) | (resolved_type == 3'd6) | (resolved_type == 3'd7);
  assign way_kept = resolved_taken & direct_type & (first_byte[6:4] == resolved_type) & b_target_low_equal;
  // Without an s3 word the prediction did not see the BTB rows, and only a taken commit is sure to allocate.
  assign btb_change = btb_enable & (meta_s3_valid ? (hit_before | (hit_at & !way_kept) | (!hit_before & !hit_at & resolved_taken))
                                                  : resolved_taken);

  // TAGE slots paired with resolved conditionals
  logic [15:0][2:0] position_slot;
  logic [7:0]       decide_paired;
  logic [7:0]       decide_direction;
  logic [7:0]       decide_mispredicted;
  logic [7:0]       slot_write;
  logic [7:0]       provider_part;                // by provider P, table P
  logic [7:0]       allocate_part;                // by provider P, table P + 1
  logic [7:0]       slot_provider_part;
  logic [7:0]       slot_allocate_part;
  logic [7:0][4:0]  slot_state_next;

  for (genvar r = 0; r < 16; r++) begin : g_position
    assign position_slot[r][2] = meta1_address[4] ^ (({1'b0, meta1_address[3:0]} + 5'(r)) >= 5'd16);
    assign position_slot[r][1:0] = meta1_address[1:0] + 2'(r);
  end

  always_comb begin
    decide_paired = '0;
    decide_direction = '0;
    for (int r = 0; r < 16; r++) begin
      for (int j = 0; j < 8; j++) begin
        if (resolved_conditional[r] & (position_slot[r] == 3'(j)) & !decide_paired[j]) begin
          decide_paired[j] = 1'b1;
          decide_direction[j] = resolved_taken_mask[r];
        end
      end
    end
  end

  assign provider_part = {3'b000, tage_enable, 1'b0};
  assign allocate_part = {4'b0000, tage_enable};

  for (genvar j = 0; j < 8; j++) begin : g_slot_write
    assign slot_state_next[j] = {(meta3[8*j+1 +: 3] != 3'd0) ? meta3[8*j+6] : meta3[8*j+5], meta3[8*j +: 4]};
    assign slot_provider_part[j] = provider_part[meta3[8*j+1 +: 3]];
    assign slot_allocate_part[j] = allocate_part[meta3[8*j+1 +: 3]];
    assign decide_mispredicted[j] = meta3[8*j] ? (slot_state_next[j][4] != decide_direction[j]) : decide_direction[j];
    assign slot_write[j] = decide_paired[j] & ((meta3[8*j] & slot_provider_part[j]) | (decide_mispredicted[j] & slot_allocate_part[j]));
  end

  assign tage_change = meta_s2_valid & meta_s3_valid & (|slot_write);

  // ITTAGE provider and the table above it
  logic [1:0] itt_provider;
  logic [3:0] itt_part;

  assign itt_provider = meta4[55:54];
  assign itt_part = {1'b0, ittage_enable};
  assign ittage_change = meta_s4_valid & resolved_taken & is_indirect(resolved_type) &
                         (((itt_provider != 2'd0) & itt_part[itt_provider - 2'd1]) |
                          (b_next_differs & (itt_provider != 2'd3) & itt_part[itt_provider]));
  assign update_needed = (b_mispredicted | weak_tage | weak_ittage) & (btb_change | tage_change | ittage_change);
  assign start_update = commit_inside & update_needed;

  // uBTB update command
  assign ubtb_update = commit_inside & ubtb_enable;
  assign ubtb_tag = meta1_address[15:0];

  assign error = queue_drop | (decide & !b_config & !in_queue);

  // UPDATE SEQUENCE
  // R never follows a redirect cycle, since the first new block reads the tables then.
  assign read_phase = update_pending & !redirect_before;
  assign hold = read_phase | write_phase;
  assign pop = (decide & !start_update) | write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_busy <= 1'b0;
      b_first <= 1'b0;
      update_pending <= 1'b0;
      write_phase <= 1'b0;
      redirect_before <= 1'b0;
    end else begin
      b_busy <= move | (b_busy & !pop);
      b_first <= move;
      update_pending <= start_update | (update_pending & !(read_phase & !redirect_valid));
      write_phase <= read_phase & !redirect_valid;
      redirect_before <= redirect_valid;
    end
  end

  // UPDATE STATE
  // The meta words leave the read port after B's first cycle, so the update keeps what it needs.
  logic [7:0][4:0] slot_state;
  logic [63:0]     tage_hash;
  logic [55:0]     ittage_hash;
  logic            s2_present;
  logic            s3_present;
  logic            s4_present;

  // Loaded at every decision, because start_update arrives too late for the clock gate. No other
  // decision can come before the update's write cycle, so the state still holds while it is used.
  bpu_gated_register #(
    .WIDTH (20 + 40 + 16 + 64 + 56 + 4)
  ) u_update_state (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (decide),
    .data_in  ({meta1_address[19:0], slot_state_next, decide_paired, decide_direction, meta2, meta4[55:0],
                meta_s2_valid, meta_s3_valid, meta_s4_valid, b_next_differs}),
    .data_out ({block_address, slot_state, slot_paired, slot_direction, tage_hash, ittage_hash,
                s2_present, s3_present, s4_present, next_differs})
  );

  // TABLE PERMISSIONS
  // Sampled in R for W
  logic       btb_allowed;
  logic [3:0] tage_allowed;
  logic [2:0] ittage_allowed;

  always_ff @(posedge clk) begin
    btb_allowed <= btb_enable;
    tage_allowed <= tage_enable & {4{s2_present & s3_present}};
    ittage_allowed <= ittage_enable & {3{s4_present & resolved_taken & is_indirect(resolved_type)}};
  end

  assign table_read = read_phase;
  assign btb_write = write_phase & btb_allowed;
  assign tage_write = {4{write_phase}} & tage_allowed;
  assign ittage_write = {3{write_phase}} & ittage_allowed;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      {slot_predicted[j], slot_provider[j], slot_used[j]} = slot_state[j];
    end
  end

  // TABLE ROWS
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tage_index[t] = tage_hash[16*t +: 8];
      tage_tag[t] = tage_hash[16*t+8 +: 8];
    end
    for (int t = 0; t < 3; t++) begin
      ittage_index[t] = ittage_hash[8*t +: 8];
      ittage_tag[t] = ittage_hash[24+10*t +: 10];
    end
  end

  assign ittage_provider = ittage_hash[55:54];

endmodule
