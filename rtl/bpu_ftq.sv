// Fetch-target queue: entry fields, pointers, meta words and the west output.
module bpu_ftq
  import bpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         redirect_valid,
  input  logic         redirect_restart_kind,
  input  ftq_index_t   redirect_index,
  output logic         redirect_accept,
  output logic         restart,
  output logic         recover,
  output logic         redirect_error,
  input  logic         commit_valid,
  input  ftq_index_t   commit_index,
  output ftq_index_t   commit_pointer,
  output ftq_index_t   fetch_pointer,
  output ftq_index_t   enqueue_pointer,
  output logic         queue_full,
  input  logic         s1_valid,
  input  address_t     s1_address,
  input  logic         s2_valid,
  input  logic [5:0]   s2_slot,
  input  address_t     s2_address,
  input  prediction_t  s2_prediction,
  input  logic [63:0]  s2_meta,
  input  logic         s3_valid,
  input  logic         s3_meta_write,
  input  ftq_index_t   s3_index,
  input  logic [63:0]  s3_meta,
  input  logic         s4_valid,
  input  ftq_index_t   s4_index,
  input  logic [63:0]  s4_meta,
  input  logic         override3,
  input  address_t     s3_address,
  input  prediction_t  s3_decision,
  input  logic         override4,
  input  address_t     s4_address,
  input  prediction_t  s4_decision,
  input  logic         train_read,
  input  logic [5:0]   train_read_slot,
  output logic         meta_port_busy,
  output logic [63:0]  meta1,
  output logic [63:0]  meta2,
  output logic [63:0]  meta3,
  output logic [63:0]  meta4,
  output logic         meta_s2_valid,
  output logic         meta_s3_valid,
  output logic         meta_s4_valid,
  input  logic [5:0]   train_entry_slot,
  output logic [3:0]   train_entry_end,
  output logic         train_entry_taken,
  output address_t     train_entry_next,
  input  logic         ifu_ready,
  output logic         ifu_valid,
  output logic [126:0] ifu_fields,
  output logic         ifu_squash_valid,
  output logic [6:0]   ifu_squash_idx
);

  localparam int ENTRY_WIDTH = 120;   // prediction and start address

  logic [63:0][ENTRY_WIDTH-1:0] entry;
  logic [63:0]                  enqueue_decode;
  logic [63:0]                  s2_decode;
  logic [63:0]                  pending_decode;
  logic [63:0]                  s3_decode;
  logic [63:0]                  s4_decode;
  logic [63:0]                  entry_write;
  logic [ENTRY_WIDTH-1:0]       write_bus;

  // REDIRECT ACCEPTANCE
  // Kinds 0 and 1 need an accepted index and take the meta read port even when ignored.
  assign meta_port_busy = redirect_valid & !redirect_restart_kind;
  assign recover = meta_port_busy & in_window(redirect_index, commit_pointer, fetch_pointer);
  assign restart = redirect_valid & redirect_restart_kind;
  assign redirect_accept = recover | restart;

  // POINTERS
  logic       accept;
  ftq_index_t fetch_plus_one;
  ftq_index_t fetch_after;
  ftq_index_t commit_plus_one;
  ftq_index_t commit_next;
  ftq_index_t restart_last_kept;
  logic       restart_hold_inside;
  logic       restart_commit_inside;
  logic       restart_inside;
  ftq_index_t restart_hold_index;
  ftq_index_t restart_commit_index;
  ftq_index_t restart_index;
  ftq_index_t resume_index;
  logic       override;
  logic       s3_accepted;
  logic       s4_accepted;
  logic       s3_at_fetch;
  logic       s4_at_fetch;
  logic       loadable;
  logic       s3_squash;
  logic       s4_squash;
  logic       s3_hides_output;
  logic       s4_hides_output;
  logic       override_hides_output;
  ftq_index_t enqueue_early;
  ftq_index_t fetch_early;
  logic       output_valid_next;
  logic       squash_next;
  ftq_index_t enqueue_next;
  ftq_index_t fetch_next;

  assign accept = ifu_valid & ifu_ready;
  assign fetch_plus_one = fetch_pointer + 7'd1;
  assign fetch_after = accept ? fetch_plus_one : fetch_pointer;
  assign commit_plus_one = commit_index + 7'd1;
  assign commit_next = commit_valid ? commit_plus_one : commit_pointer;

  // Restart point
  // A restart resumes at its own index when that lies in [commit_next, fetch], else at commit_next.
  // commit_valid arrives late from stage B, so both windows are tested in parallel and it only selects.
  // The commit case tests the entry before the index against [commit_index, fetch), which keeps the
  // increment of commit_index out of the compare.
  assign restart_last_kept = redirect_index - 7'd1;
  assign restart_hold_inside = in_window(redirect_index, commit_pointer, fetch_plus_one);
  assign restart_commit_inside = in_window(restart_last_kept, commit_index, fetch_pointer);
  assign restart_hold_index = restart_hold_inside ? redirect_index : commit_pointer;
  assign restart_commit_index = restart_commit_inside ? redirect_index : commit_plus_one;
  assign restart_inside = commit_valid ? restart_commit_inside : restart_hold_inside;
  assign restart_index = commit_valid ? restart_commit_index : restart_hold_index;
  assign resume_index = restart ? restart_index : (redirect_index + 7'd1);

  // Ignored redirect or restart outside its window
  assign redirect_error = (meta_port_busy & !recover) | (restart & !restart_inside);

  // The queue counts as full at 63, but the first block after an accepted redirect may take the
  // 64th slot, so that a redirect naming the youngest entry of a full queue still restarts fetch.
  logic [6:0] queue_count;
  logic       redirect_accepted_last;

  assign queue_count = enqueue_pointer - commit_pointer;
  assign queue_full = ((queue_count == 7'd63) & !redirect_accepted_last) | (queue_count == 7'd64);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirect_accepted_last <= 1'b0;
    end else begin
      redirect_accepted_last <= redirect_accept;
    end
  end

  // Both answers for ifu_ready are prepared from registered pointers, and ifu_ready only gates the last
  // level. The terms are written as AND-OR, because a mux between two compares gets merged into one
  // compare behind the select. At most 64 entries are held, so the window grows by the entry at fetch.
  assign s3_accepted = in_window(s3_index, commit_pointer, fetch_pointer) | (accept & (s3_index == fetch_pointer));
  assign s4_accepted = in_window(s4_index, commit_pointer, fetch_pointer) | (accept & (s4_index == fetch_pointer));
  assign s3_at_fetch = (!accept & (s3_index == fetch_pointer)) | (accept & (s3_index == fetch_plus_one));
  assign s4_at_fetch = (!accept & (s4_index == fetch_pointer)) | (accept & (s4_index == fetch_plus_one));
  assign loadable = (!accept & in_window(fetch_pointer, commit_pointer, enqueue_pointer))
                  | (accept & in_window(fetch_plus_one, commit_pointer, enqueue_pointer));

  // Override of an offered entry
  // The overrides are late, so they only pick at the last mux level and never gate a clock.
  assign override = override3 | override4;
  assign s3_squash = override3 & s3_accepted;
  assign s4_squash = override4 & s4_accepted;
  assign s3_hides_output = s3_accepted | s3_at_fetch;
  assign s4_hides_output = s4_accepted | s4_at_fetch;
  assign override_hides_output = (override3 & s3_hides_output) | (override4 & s4_hides_output);

  always_comb begin
    if (redirect_accept) begin
      enqueue_early = resume_index;
    end else if (s1_valid) begin
      enqueue_early = enqueue_pointer + 7'd1;
    end else begin
      enqueue_early = enqueue_pointer;
    end
  end

  always_comb begin
    if (override3) begin
      enqueue_next = s3_index + 7'd1;
    end else if (override4) begin
      enqueue_next = s4_index + 7'd1;
    end else begin
      enqueue_next = enqueue_early;
    end
  end

  assign fetch_early = redirect_accept ? resume_index : fetch_after;

  always_comb begin
    if (s3_squash) begin
      fetch_next = s3_index;
    end else if (s4_squash) begin
      fetch_next = s4_index;
    end else begin
      fetch_next = fetch_early;
    end
  end

  // Pointer registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_pointer <= '0;
      fetch_pointer <= '0;
      commit_pointer <= '0;
    end else begin
      enqueue_pointer <= enqueue_next;
      fetch_pointer <= fetch_next;
      commit_pointer <= commit_next;
    end
  end

  // ENTRY FIELDS
  // An entry is written from registers only: by the block in s2, or one cycle after an override from
  // the pending register. An override kills the block in s1, so s2 is empty whenever a pending write
  // is due and the two writes never meet. A block killed in s2 still writes its entry, which then lies
  // outside the queue.
  logic                   pending_valid;
  logic [5:0]             pending_slot;
  prediction_t            pending_prediction;
  address_t               pending_address;
  logic [ENTRY_WIDTH-1:0] s2_fields;
  logic [ENTRY_WIDTH-1:0] pending_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= override;
    end
  end

  bpu_gated_register #(
    .WIDTH (6 + ENTRY_WIDTH)
  ) u_pending (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (s3_valid | s4_valid),
    .data_in  (override4 ? {s4_index[5:0], s4_decision, s4_address} : {s3_index[5:0], s3_decision, s3_address}),
    .data_out ({pending_slot, pending_prediction, pending_address})
  );

  assign s2_fields = {s2_prediction, s2_address};
  assign pending_fields = {pending_prediction, pending_address};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      s2_decode[i] = (s2_slot == 6'(i));
      pending_decode[i] = (pending_slot == 6'(i));
      entry_write[i] = (s2_valid & s2_decode[i]) | (pending_valid & pending_decode[i]);
    end
  end

  assign write_bus = pending_valid ? pending_fields : s2_fields;

  for (genvar i = 0; i < 64; i++) begin : g_entry
    bpu_gated_register #(
      .WIDTH (ENTRY_WIDTH)
    ) u_entry (
      .clk      (clk),
      .scan_en  (scan_en),
      .load     (entry_write[i]),
      .data_in  (write_bus),
      .data_out (entry[i])
    );
  end

  // OUTPUT REGISTER
  // A valid output register already holds the entry at fetch, so only the entry after it is read then.
  // The entry being written in this cycle is taken from the write source instead of the flops.
  logic [ENTRY_WIDTH-1:0] entry_at_index;
  logic [ENTRY_WIDTH-1:0] read_entry;
  ftq_index_t             read_index;
  logic                   s2_bypass;
  logic                   pending_bypass;
  prediction_t            read_prediction;
  address_t               read_start;

  assign read_index = ifu_valid ? fetch_plus_one : fetch_pointer;
  assign s2_bypass = s2_valid & (s2_slot == read_index[5:0]);
  assign pending_bypass = pending_valid & (pending_slot == read_index[5:0]);

  // The tree pairs neighbouring entries first, which the placement keeps in neighbouring rows. A
  // one-hot AND-OR read lets synthesis pair any two entries.
  bpu_select_tree #(
    .WIDTH      (ENTRY_WIDTH),
    .INDEX_BITS (6)
  ) u_read (
    .data     (entry),
    .index    (read_index[5:0]),
    .selected (entry_at_index)
  );

  assign read_entry = ({ENTRY_WIDTH{s2_bypass}} & s2_fields)
                    | ({ENTRY_WIDTH{pending_bypass}} & pending_fields)
                    | ({ENTRY_WIDTH{!s2_bypass & !pending_bypass}} & entry_at_index);

  assign {read_prediction, read_start} = read_entry;

  // The gate opens on the early terms, and an override that hides the output keeps the old value.
  logic         output_open;
  logic [126:0] output_fields;

  assign output_open = loadable & !redirect_accept & (accept | !ifu_valid);
  assign output_valid_next = loadable & !redirect_accept & !override_hides_output;
  assign output_fields = {read_prediction.source, read_prediction.mask, read_prediction.branch_type, read_prediction.taken,
                          read_prediction.end_position, read_index, read_prediction.next, read_start};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ifu_valid <= 1'b0;
    end else begin
      ifu_valid <= output_valid_next;
    end
  end

  bpu_gated_register_reset #(
    .WIDTH (127)
  ) u_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (output_open),
    .data_in  (override_hides_output ? ifu_fields : output_fields),
    .data_out (ifu_fields)
  );

  // SQUASH REGISTER
  assign squash_next = redirect_accept | s3_squash | s4_squash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ifu_squash_valid <= 1'b0;
      ifu_squash_idx <= '0;
    end else begin
      ifu_squash_valid <= squash_next;
      if (s3_squash) begin
        ifu_squash_idx <= s3_index;
      end else if (s4_squash) begin
        ifu_squash_idx <= s4_index;
      end else if (redirect_accept) begin
        ifu_squash_idx <= resume_index;
      end
    end
  end

  // TRAINING READ
  // Taken, end and next only. A committed entry was accepted, so its writes landed long before and
  // need no bypass.
  logic [63:0][51:0] train_field;
  logic [51:0]       train_entry;

  for (genvar i = 0; i < 64; i++) begin : g_train_field
    assign train_field[i] = entry[i][98:47];
  end

  bpu_select_tree #(
    .WIDTH      (52),
    .INDEX_BITS (6)
  ) u_train_read (
    .data     (train_field),
    .index    (train_entry_slot),
    .selected (train_entry)
  );

  assign {train_entry_taken, train_entry_end, train_entry_next} = train_entry;

  // META VALID BITS
  // Cleared on enqueue, set on write
  logic [63:0] s2_written;
  logic [63:0] s3_written;
  logic [63:0] s4_written;
  logic        s2_write;
  logic        s3_write;
  logic        s4_write;
  logic        meta_read;
  logic [5:0]  meta_read_slot;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      enqueue_decode[i] = (enqueue_pointer[5:0] == 6'(i));
      s3_decode[i] = (s3_index[5:0] == 6'(i));
      s4_decode[i] = (s4_index[5:0] == 6'(i));
    end
  end

  // Killed stages write nothing
  assign s2_write = s2_valid & !redirect_accept;
  assign s3_write = s3_meta_write & !redirect_accept;
  assign s4_write = s4_valid & !redirect_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_written <= '0;
      s3_written <= '0;
      s4_written <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (s1_valid & enqueue_decode[i]) begin
          s2_written[i] <= 1'b0;
          s3_written[i] <= 1'b0;
          s4_written[i] <= 1'b0;
        end else begin
          s2_written[i] <= s2_written[i] | (s2_write & s2_decode[i]);
          s3_written[i] <= s3_written[i] | (s3_write & s3_decode[i]);
          s4_written[i] <= s4_written[i] | (s4_write & s4_decode[i]);
        end
      end
    end
  end

  // META READ PORT
  // The valid bits are sampled with the read, so they match the words that the read returns.
  assign meta_read = meta_port_busy | train_read;
  assign meta_read_slot = meta_port_busy ? redirect_index[5:0] : train_read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_s2_valid <= 1'b0;
      meta_s3_valid <= 1'b0;
      meta_s4_valid <= 1'b0;
    end else if (meta_read) begin
      meta_s2_valid <= s2_written[meta_read_slot];
      meta_s3_valid <= s3_written[meta_read_slot];
      meta_s4_valid <= s4_written[meta_read_slot];
    end
  end

  bpu_sram_64x64 u_meta1 (
    .clk           (clk),
    .read_enable   (meta_read),
    .read_address  (meta_read_slot),
    .read_data     (meta1),
    .write_enable  (s1_valid),
    .write_address (enqueue_pointer[5:0]),
    .write_data    ({17'd0, s1_address})
  );

  bpu_sram_64x64 u_meta2 (
    .clk           (clk),
    .read_enable   (meta_read),
    .read_address  (meta_read_slot),
    .read_data     (meta2),
    .write_enable  (s2_write),
    .write_address (s2_slot),
    .write_data    (s2_meta)
  );

  bpu_sram_64x64 u_meta3 (
    .clk           (clk),
    .read_enable   (meta_read),
    .read_address  (meta_read_slot),
    .read_data     (meta3),
    .write_enable  (s3_write),
    .write_address (s3_index[5:0]),
    .write_data    (s3_meta)
  );

  bpu_sram_64x64 u_meta4 (
    .clk           (clk),
    .read_enable   (meta_read),
    .read_address  (meta_read_slot),
    .read_data     (meta4),
    .write_enable  (s4_write),
    .write_address (s4_index[5:0]),
    .write_data    (s4_meta)
  );

endmodule
