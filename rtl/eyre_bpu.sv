// Branch prediction unit and fetch-target queue of one core.
module eyre_bpu
  import bpu_pkg::*;
#(
  parameter int UBTB_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         ifu_valid,
  input  logic         ifu_ready,
  output logic [127:0] ifu_target,
  output logic         ifu_squash_valid,
  output logic [6:0]   ifu_squash_idx,
  input  logic         be_redirect_valid,
  input  logic [63:0]  be_redirect,
  input  logic         be_resolve_valid,
  input  logic [95:0]  be_resolve,
  output logic         be_credit
);

  // SCAN
  // The chains are stitched after synthesis, which also drives scan_out and reads scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_chain_input;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_chain_input = scan_in;
  assign scan_out = 8'd0;

  // RESET
  // Registered once, because every flop and clock-gate enable that rst_n reaches is held to the
  // port-register skew limit. Only this register and the east valid registers see rst_n.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // EAST INPUT REGISTERS
  // The valid registers keep rst_n. A transfer in the first cycle with rst_n high is captured and then
  // handled in the next cycle, when the logic is out of reset.
  logic        redirect_valid;
  logic [63:0] redirect;
  logic        resolve_valid;
  logic [95:0] resolve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirect_valid <= 1'b0;
      resolve_valid <= 1'b0;
    end else begin
      redirect_valid <= be_redirect_valid;
      resolve_valid <= be_resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    redirect <= be_redirect;
    resolve <= be_resolve;
  end

  address_t   redirect_target;
  ftq_index_t redirect_index;
  logic [3:0] redirect_position;
  logic       redirect_taken;
  logic [2:0] redirect_type;
  logic [1:0] redirect_kind;

  assign redirect_target = redirect[46:0];
  assign redirect_index = redirect[53:47];
  assign redirect_position = redirect[57:54];
  assign redirect_taken = redirect[58];
  assign redirect_type = redirect[61:59];
  assign redirect_kind = redirect[63:62];

  // CONFIGURATION
  logic [3:0][6:0] tage_length;
  logic [2:0][6:0] ittage_length;
  logic            ubtb_enable;
  logic            ubtb_invalidate;
  participation_t  participation;
  logic [7:0]      sweep_active;
  logic [7:0][7:0] sweep_row;
  logic            config_write;
  logic [67:0]     config_packet;

  bpu_config u_config (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .config_write    (config_write),
    .config_packet   (config_packet),
    .tage_length     (tage_length),
    .ittage_length   (ittage_length),
    .ubtb_enable     (ubtb_enable),
    .ubtb_invalidate (ubtb_invalidate),
    .participation   (participation),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_row)
  );

  // S1
  address_t    fetch_address;
  logic        s1_valid;
  prediction_t s1_prediction;
  logic        ubtb_hit;
  logic        ubtb_taken;
  logic        ubtb_conditional;
  logic [3:0]  ubtb_end;
  logic [2:0]  ubtb_type;
  address_t    ubtb_target;
  logic        redirect_accept;
  logic        restart;
  logic        recover;
  logic        redirect_error;
  logic        override3;
  logic        override4;
  prediction_t s3_decision;
  prediction_t s4_decision;
  logic        queue_full;
  logic        training_hold;

  bpu_s1 u_s1 (
    .clk              (clk),
    .rst_n            (reset_n),
    .redirect_accept  (redirect_accept),
    .redirect_target  (redirect_target),
    .override3        (override3),
    .s3_next          (s3_decision.next),
    .override4        (override4),
    .s4_next          (s4_decision.next),
    .queue_full       (queue_full),
    .training_hold    (training_hold),
    .ubtb_hit         (ubtb_hit),
    .ubtb_taken       (ubtb_taken),
    .ubtb_conditional (ubtb_conditional),
    .ubtb_end         (ubtb_end),
    .ubtb_type        (ubtb_type),
    .ubtb_target      (ubtb_target),
    .fetch_address    (fetch_address),
    .s1_valid         (s1_valid),
    .prediction       (s1_prediction)
  );

  // UBTB
  logic        ubtb_update;
  logic [15:0] ubtb_tag;
  logic [3:0]  resolved_end;
  logic        resolved_taken;
  logic [2:0]  resolved_type;
  address_t    resolved_target;
  logic [15:0] resolved_mask;
  logic [15:0] resolved_taken_mask;

  bpu_ubtb #(
    .ENTRIES (UBTB_ENTRIES)
  ) u_ubtb (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .enable          (ubtb_enable),
    .lookup_tag      (fetch_address[15:0]),
    .hit             (ubtb_hit),
    .hit_taken       (ubtb_taken),
    .hit_conditional (ubtb_conditional),
    .hit_end         (ubtb_end),
    .hit_type        (ubtb_type),
    .hit_target      (ubtb_target),
    .flush           ((restart & redirect_kind[0]) | ubtb_invalidate),
    .update_valid    (ubtb_update),
    .update_tag      (ubtb_tag),
    .update_end      (resolved_end),
    .update_taken    (resolved_taken),
    .update_type     (resolved_type),
    .update_target   (resolved_target)
  );

  // HISTORY AND HASHES
  logic [3:0][7:0] tage_index;
  logic [3:0][7:0] tage_tag;
  logic [2:0][7:0] ittage_index;
  logic [2:0][9:0] ittage_tag;
  logic [63:0]     s1_tage_hash;
  logic [53:0]     s1_ittage_hash;
  ftq_index_t      enqueue_pointer;
  ftq_index_t      fetch_pointer;
  ftq_index_t      commit_pointer;
  ftq_index_t      s3_index;
  ftq_index_t      s4_index;
  prediction_t     s4_prediction;

  // STAGE VALIDS
  logic            s3_valid;
  logic            s4_valid;

  bpu_history u_history (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .fetch_address   (fetch_address[25:0]),
    .tage_length     (tage_length),
    .ittage_length   (ittage_length),
    .enqueue_pointer (enqueue_pointer),
    .restart         (restart),
    .recover         (recover),
    .redirect_index  (redirect_index),
    .redirect_taken  (redirect_taken),
    .s3_valid        (s3_valid),
    .override3       (override3),
    .s3_index        (s3_index[1:0]),
    .s3_taken        (s3_decision.taken),
    .s4_valid        (s4_valid),
    .override4       (override4),
    .s4_index        (s4_index[1:0]),
    .s4_taken        (s4_prediction.taken),
    .s1_valid        (s1_valid),
    .s1_taken        (s1_prediction.taken),
    .tage_index      (tage_index),
    .tage_tag        (tage_tag),
    .ittage_index    (ittage_index),
    .ittage_tag      (ittage_tag)
  );

  assign s1_tage_hash = {tage_tag[3], tage_index[3], tage_tag[2], tage_index[2],
                         tage_tag[1], tage_index[1], tage_tag[0], tage_index[0]};
  assign s1_ittage_hash = {ittage_tag[2], ittage_tag[1], ittage_tag[0], ittage_index[2], ittage_index[1], ittage_index[0]};

  // PIPELINE
  logic            s3_override_request;
  logic            s4_override_request;
  logic            s2_valid;
  logic [5:0]      s2_slot;
  address_t        s2_address;
  prediction_t     s2_prediction;
  logic            s2_btb_enable;
  logic [3:0]      s2_tage_enable;
  logic [2:0]      s2_ittage_enable;
  logic [63:0]     s2_tage_hash;
  logic [3:0][7:0] s2_tage_tag;
  logic [2:0][9:0] s2_ittage_tag;
  address_t        s3_address;
  logic            s3_btb_enable;
  address_t        s4_address;
  logic            s4_ras_enable;
  logic [53:0]     s4_ittage_hash;

  bpu_pipeline u_pipeline (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .s1_valid            (s1_valid),
    .s1_index            (enqueue_pointer),
    .s1_address          (fetch_address),
    .s1_prediction       (s1_prediction),
    .s1_participation    (participation),
    .s1_tage_hash        (s1_tage_hash),
    .s1_ittage_hash      (s1_ittage_hash),
    .redirect_accept     (redirect_accept),
    .s3_override_request (s3_override_request),
    .s3_decision         (s3_decision),
    .s4_override_request (s4_override_request),
    .override3           (override3),
    .override4           (override4),
    .s2_valid            (s2_valid),
    .s2_slot             (s2_slot),
    .s2_address          (s2_address),
    .s2_prediction       (s2_prediction),
    .s2_btb_enable       (s2_btb_enable),
    .s2_tage_enable      (s2_tage_enable),
    .s2_ittage_enable    (s2_ittage_enable),
    .s2_tage_hash        (s2_tage_hash),
    .s2_tage_tag         (s2_tage_tag),
    .s2_ittage_tag       (s2_ittage_tag),
    .s3_valid            (s3_valid),
    .s3_index            (s3_index),
    .s3_address          (s3_address),
    .s3_btb_enable       (s3_btb_enable),
    .s4_valid            (s4_valid),
    .s4_index            (s4_index),
    .s4_address          (s4_address),
    .s4_prediction       (s4_prediction),
    .s4_ras_enable       (s4_ras_enable),
    .s4_ittage_hash      (s4_ittage_hash)
  );

  // TRAINING SIGNALS
  logic            table_read;
  logic            btb_write;
  logic [19:0]     block_address;
  logic [3:0]      tage_write;
  logic [3:0][7:0] train_tage_index;
  logic [3:0][7:0] train_tage_tag;
  logic [7:0]      slot_paired;
  logic [7:0]      slot_direction;
  logic [7:0]      slot_used;
  logic [7:0]      slot_predicted;
  logic [7:0][2:0] slot_train_provider;
  logic [2:0]      ittage_write;
  logic [2:0][7:0] train_ittage_index;
  logic [2:0][9:0] train_ittage_tag;
  logic [1:0]      train_ittage_provider;
  logic            next_differs;

  // MAIN BTB
  logic [7:0]      tage_provided;
  logic [7:0]      tage_direction;
  logic [7:0][2:0] slot_provider;
  logic [7:0][2:0] slot_counter;
  logic            s3_meta_write;
  logic [63:0]     s3_meta;

  bpu_btb u_btb (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .s1_read             (s1_valid & participation.btb),
    .s1_line             (fetch_address[12:4]),
    .sweep_active        (sweep_active[0]),
    .sweep_row           (sweep_row[0]),
    .train_read          (table_read),
    .train_write         (btb_write),
    .train_address       (block_address),
    .train_end           (resolved_end),
    .train_taken         (resolved_taken),
    .train_type          (resolved_type),
    .train_target        (resolved_target[14:0]),
    .train_mask          (resolved_mask),
    .train_taken_mask    (resolved_taken_mask),
    .s2_valid            (s2_valid),
    .s2_enable           (s2_btb_enable),
    .s2_address          (s2_address),
    .s2_entry_end        (s2_prediction.end_position),
    .s2_entry_taken      (s2_prediction.taken),
    .s2_entry_next       (s2_prediction.next),
    .s2_tage_provided    (tage_provided),
    .s2_tage_direction   (tage_direction),
    .s3_valid            (s3_valid),
    .s3_enable           (s3_btb_enable),
    .s3_upper            (s3_address[46:15]),
    .s3_bank             (s3_address[4]),
    .slot_provider       (slot_provider),
    .slot_counter        (slot_counter),
    .s3_override_request (s3_override_request),
    .s3_decision         (s3_decision),
    .s3_meta_write       (s3_meta_write),
    .s3_meta             (s3_meta)
  );

  // TAGE
  bpu_tage u_tage (
    .clk             (clk),
    .scan_en         (scan_en),
    .s1_read         (s1_valid),
    .s1_enable       (participation.tage),
    .s1_index        (tage_index),
    .sweep_active    (sweep_active[4:1]),
    .sweep_row       (sweep_row[4:1]),
    .train_read      (table_read),
    .train_write     (tage_write),
    .train_index     (train_tage_index),
    .train_tag       (train_tage_tag),
    .train_paired    (slot_paired),
    .train_direction (slot_direction),
    .train_used      (slot_used),
    .train_predicted (slot_predicted),
    .train_provider  (slot_train_provider),
    .s2_valid        (s2_valid),
    .s2_enable       (s2_tage_enable),
    .s2_tag          (s2_tage_tag),
    .s2_provided     (tage_provided),
    .s2_direction    (tage_direction),
    .slot_provider   (slot_provider),
    .slot_counter    (slot_counter)
  );

  // ITTAGE
  logic       ittage_found;
  address_t   ittage_target;
  logic [1:0] ittage_provider;
  logic [1:0] ittage_counter;

  bpu_ittage u_ittage (
    .clk                (clk),
    .scan_en            (scan_en),
    .s1_read            (s1_valid),
    .s1_enable          (participation.ittage),
    .s1_index           (ittage_index),
    .sweep_active       (sweep_active[7:5]),
    .sweep_row          (sweep_row[7:5]),
    .train_read         (table_read),
    .train_write        (ittage_write),
    .train_index        (train_ittage_index),
    .train_tag          (train_ittage_tag),
    .train_provider     (train_ittage_provider),
    .train_target       (resolved_target),
    .train_next_differs (next_differs),
    .s2_valid           (s2_valid),
    .s2_enable          (s2_ittage_enable),
    .s2_tag             (s2_ittage_tag),
    .s3_valid           (s3_valid),
    .s4_found           (ittage_found),
    .s4_target          (ittage_target),
    .s4_provider        (ittage_provider),
    .s4_counter         (ittage_counter)
  );

  // S4 AND RETURN STACK
  address_t    stack_top;
  logic [3:0]  stack_pointer;
  logic        push;
  logic        pop;
  address_t    push_address;
  logic [63:0] s4_meta;

  bpu_s4 u_s4 (
    .s4_valid            (s4_valid),
    .s4_address          (s4_address),
    .s4_prediction       (s4_prediction),
    .s4_ras_enable       (s4_ras_enable),
    .s4_ittage_hash      (s4_ittage_hash),
    .ittage_found        (ittage_found),
    .ittage_target       (ittage_target),
    .ittage_provider     (ittage_provider),
    .ittage_counter      (ittage_counter),
    .stack_top           (stack_top),
    .stack_pointer       (stack_pointer),
    .s4_override_request (s4_override_request),
    .s4_decision         (s4_decision),
    .push                (push),
    .pop                 (pop),
    .push_address        (push_address),
    .s4_meta             (s4_meta)
  );

  // Meta bits above each layout are zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] meta1;
  logic [63:0] meta4;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] meta2;
  logic [63:0] meta3;
  logic        meta_s2_valid;
  logic        meta_s3_valid;
  logic        meta_s4_valid;

  bpu_ras u_ras (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .kill              (redirect_accept),
    .s4_push           (push),
    .s4_pop            (pop),
    .s4_push_address   (push_address),
    .restart           (restart),
    .recover           (recover),
    .redirect_replay   (redirect_kind[0]),
    .redirect_taken    (redirect_taken),
    .redirect_type     (redirect_type),
    .redirect_position (redirect_position),
    .meta_address      (meta1[46:0]),
    .meta_pointer      (meta4[61:58]),
    .meta_valid        (meta_s4_valid),
    .stack_top         (stack_top),
    .stack_pointer     (stack_pointer)
  );

  // FETCH-TARGET QUEUE
  logic         commit_valid;
  ftq_index_t   commit_index;
  logic         meta_port_busy;
  logic         meta_read_request;
  logic [5:0]   meta_read_slot;
  logic [5:0]   entry_slot;
  logic [3:0]   entry_end;
  logic         entry_taken;
  address_t     entry_next;
  logic [126:0] ifu_fields;

  bpu_ftq u_ftq (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .redirect_valid    (redirect_valid),
    .redirect_restart_kind (redirect_kind[1]),
    .redirect_index    (redirect_index),
    .redirect_accept   (redirect_accept),
    .restart           (restart),
    .recover           (recover),
    .redirect_error    (redirect_error),
    .commit_valid      (commit_valid),
    .commit_index      (commit_index),
    .commit_pointer    (commit_pointer),
    .fetch_pointer     (fetch_pointer),
    .enqueue_pointer   (enqueue_pointer),
    .queue_full        (queue_full),
    .s1_valid          (s1_valid),
    .s1_address        (fetch_address),
    .s2_valid          (s2_valid),
    .s2_slot           (s2_slot),
    .s2_address        (s2_address),
    .s2_prediction     (s2_prediction),
    .s2_meta           (s2_tage_hash),
    .s3_valid          (s3_valid),
    .s3_meta_write     (s3_meta_write),
    .s3_index          (s3_index),
    .s3_meta           (s3_meta),
    .s4_valid          (s4_valid),
    .s4_index          (s4_index),
    .s4_meta           (s4_meta),
    .override3         (override3),
    .s3_address        (s3_address),
    .s3_decision       (s3_decision),
    .override4         (override4),
    .s4_address        (s4_address),
    .s4_decision       (s4_decision),
    .train_read        (meta_read_request),
    .train_read_slot   (meta_read_slot),
    .meta_port_busy    (meta_port_busy),
    .meta1             (meta1),
    .meta2             (meta2),
    .meta3             (meta3),
    .meta4             (meta4),
    .meta_s2_valid     (meta_s2_valid),
    .meta_s3_valid     (meta_s3_valid),
    .meta_s4_valid     (meta_s4_valid),
    .train_entry_slot  (entry_slot),
    .train_entry_end   (entry_end),
    .train_entry_taken (entry_taken),
    .train_entry_next  (entry_next),
    .ifu_ready         (ifu_ready),
    .ifu_valid         (ifu_valid),
    .ifu_fields        (ifu_fields),
    .ifu_squash_valid  (ifu_squash_valid),
    .ifu_squash_idx    (ifu_squash_idx)
  );

  // TRAINING
  logic train_error;

  bpu_train u_train (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .resolve_valid       (resolve_valid),
    .resolve_packet      (resolve),
    .redirect_valid      (redirect_valid),
    .meta_port_busy      (meta_port_busy),
    .commit_pointer      (commit_pointer),
    .fetch_pointer       (fetch_pointer),
    .entry_end           (entry_end),
    .entry_taken         (entry_taken),
    .entry_next          (entry_next),
    .meta1_address       (meta1[19:0]),
    .meta2               (meta2),
    .meta3               (meta3),
    .meta4               (meta4[57:0]),
    .meta_s2_valid       (meta_s2_valid),
    .meta_s3_valid       (meta_s3_valid),
    .meta_s4_valid       (meta_s4_valid),
    .btb_enable          (participation.btb),
    .tage_enable         (participation.tage),
    .ittage_enable       (participation.ittage),
    .ubtb_enable         (ubtb_enable),
    .meta_read_request   (meta_read_request),
    .meta_read_slot      (meta_read_slot),
    .entry_slot          (entry_slot),
    .commit_valid        (commit_valid),
    .commit_index        (commit_index),
    .ubtb_update         (ubtb_update),
    .ubtb_tag            (ubtb_tag),
    .config_write        (config_write),
    .config_packet       (config_packet),
    .error               (train_error),
    .credit              (be_credit),
    .hold                (training_hold),
    .table_read          (table_read),
    .btb_write           (btb_write),
    .block_address       (block_address),
    .resolved_end        (resolved_end),
    .resolved_taken      (resolved_taken),
    .resolved_type       (resolved_type),
    .resolved_target     (resolved_target),
    .resolved_mask       (resolved_mask),
    .resolved_taken_mask (resolved_taken_mask),
    .tage_write          (tage_write),
    .tage_index          (train_tage_index),
    .tage_tag            (train_tage_tag),
    .slot_paired         (slot_paired),
    .slot_direction      (slot_direction),
    .slot_used           (slot_used),
    .slot_predicted      (slot_predicted),
    .slot_provider       (slot_train_provider),
    .ittage_write        (ittage_write),
    .ittage_index        (train_ittage_index),
    .ittage_tag          (train_ittage_tag),
    .ittage_provider     (train_ittage_provider),
    .next_differs        (next_differs)
  );

  // ERROR FLAG
  logic error_flag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_flag <= 1'b0;
    end else if (redirect_error | train_error) begin
      error_flag <= 1'b1;
    end
  end

  assign ifu_target = {error_flag, ifu_fields};

endmodule
