// First-level BTB: fully associative entries in flops, looked up in s1.
module bpu_ubtb
  import bpu_pkg::*;
#(
  parameter int ENTRIES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] lookup_tag,
  output logic        hit,
  output logic        hit_taken,
  output logic        hit_conditional,
  output logic [3:0]  hit_end,
  output logic [2:0]  hit_type,
  output address_t    hit_target,
  input  logic        flush,
  input  logic        update_valid,
  input  logic [15:0] update_tag,
  input  logic [3:0]  update_end,
  input  logic        update_taken,
  input  logic [2:0]  update_type,
  input  address_t    update_target
);

  localparam int POINTER_WIDTH = index_width(ENTRIES);

  logic [ENTRIES-1:0]             valid;
  logic [ENTRIES-1:0][15:0]       tag;
  logic [ENTRIES-1:0][3:0]        end_position;
  logic [ENTRIES-1:0][2:0]        branch_type;
  logic [ENTRIES-1:0][1:0]        counter;
  logic [ENTRIES-1:0][46:0]       target;
  logic [ENTRIES-1:0]             lookup_hit;
  logic [ENTRIES-1:0]             lookup_taken;
  logic [ENTRIES-1:0]             found;
  logic [ENTRIES-1:0]             allocate;
  logic [ENTRIES-1:0]             refresh;
  logic [ENTRIES-1:0]             weaken;
  logic [ENTRIES-1:0]             fields_write;
  logic [ENTRIES-1:0]             counter_write;
  logic [ENTRIES-1:0][1:0]        counter_next;
  logic [POINTER_WIDTH-1:0]       pointer;
  logic                           update;
  logic                           any_found;

  // LOOKUP
  // Compare every tag and select the hit entry with AND-OR, since at most one entry hits.
  always_comb begin
    hit_end = '0;
    hit_type = '0;
    hit_target = '0;
    hit_conditional = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_end = hit_end | ({4{lookup_hit[i]}} & end_position[i]);
      hit_type = hit_type | ({3{lookup_hit[i]}} & branch_type[i]);
      hit_target = hit_target | ({47{lookup_taken[i]}} & target[i]);
      hit_conditional = hit_conditional | (lookup_hit[i] & (branch_type[i] == TYPE_CONDITIONAL));
    end
  end

  assign hit = |lookup_hit;
  assign hit_taken = |lookup_taken;

  // UPDATE
  // A flush in the same cycle wins, and the update then has no effect at all.
  assign update = update_valid & !flush;

  assign any_found = |found;

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign lookup_hit[i] = enable & valid[i] & (tag[i] == lookup_tag);
    assign lookup_taken[i] = lookup_hit[i] & ((branch_type[i] != TYPE_CONDITIONAL) | counter[i][1]);

    assign found[i] = valid[i] & (tag[i] == update_tag);
    assign allocate[i] = update & update_taken & !any_found & (pointer == POINTER_WIDTH'(i));
    assign refresh[i] = update & update_taken & found[i];
    assign weaken[i] = update & !update_taken & found[i] & (end_position[i] <= update_end);
    assign fields_write[i] = allocate[i] | refresh[i];
    assign counter_write[i] = fields_write[i] | (weaken[i] & (branch_type[i] == TYPE_CONDITIONAL));

    always_comb begin
      if (weaken[i]) begin
        counter_next[i] = count_down_2(counter[i]);
      end else if (update_type != TYPE_CONDITIONAL) begin
        counter_next[i] = 2'd3;
      end else if (refresh[i] & (end_position[i] == update_end)) begin
        counter_next[i] = count_up_2(counter[i]);
      end else begin
        counter_next[i] = 2'd2;
      end
    end

    bpu_gated_register #(
      .WIDTH (70)
    ) u_fields (
      .clk      (clk),
      .scan_en  (scan_en),
      .load     (fields_write[i]),
      .data_in  ({update_tag, update_end, update_type, update_target}),
      .data_out ({tag[i], end_position[i], branch_type[i], target[i]})
    );

    bpu_gated_register #(
      .WIDTH (2)
    ) u_counter (
      .clk      (clk),
      .scan_en  (scan_en),
      .load     (counter_write[i]),
      .data_in  (counter_next[i]),
      .data_out (counter[i])
    );
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate[i]) begin
          valid[i] <= 1'b1;
        end else if (weaken[i] & (branch_type[i] != TYPE_CONDITIONAL)) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  // REPLACEMENT POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (update & update_taken & !any_found) begin
      if (pointer == POINTER_WIDTH'(ENTRIES - 1)) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 1'b1;
      end
    end
  end

endmodule
