// Two-way select tree over an array, indexed from the lowest bit, so that neighbouring entries meet first.
module bpu_select_tree #(
  parameter int WIDTH = 1,
  parameter int INDEX_BITS = 1
) (
  input  logic [(1 << INDEX_BITS)-1:0][WIDTH-1:0] data,
  input  logic [INDEX_BITS-1:0]                   index,
  output logic [WIDTH-1:0]                        selected
);

  localparam int ENTRIES = 1 << INDEX_BITS;

  logic [INDEX_BITS:0][ENTRIES-1:0][WIDTH-1:0] level;

  assign level[0] = data;

  for (genvar l = 0; l < INDEX_BITS; l++) begin : g_level
    for (genvar i = 0; i < ENTRIES; i++) begin : g_node
      if (i < (ENTRIES >> (l + 1))) begin : g_pair
        assign level[l + 1][i] = index[l] ? level[l][2 * i + 1] : level[l][2 * i];
      end else begin : g_unused
        assign level[l + 1][i] = '0;
      end
    end
  end

  assign selected = level[INDEX_BITS][0];

endmodule
