// Resolve queue of eight packets and the credit return to the backend.
module bpu_resolve_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        packet_valid,
  input  logic [95:0] packet,
  input  logic        pop,
  input  logic        second_selected,   // stage B holds the head, so stage A looks at the next packet
  output logic [94:0] head_packet,
  output logic        selected_valid,
  output logic [94:0] selected_packet,
  output logic        drop,
  output logic        credit
);

  logic [7:0][94:0] slot;
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [3:0]       count;
  logic [3:0]       owed;
  logic             full;
  logic             push;
  logic [2:0]       selected;
  logic             credit_next;

  // PUSH AND DROP
  // Tags 2 and 3 never enter the queue, so they earn no credit.
  assign full = (count == 4'd8);
  assign push = packet_valid & !packet[95] & !full;
  assign drop = packet_valid & (packet[95] | full);

  for (genvar i = 0; i < 8; i++) begin : g_slot
    bpu_gated_register #(
      .WIDTH (95)
    ) u_slot (
      .clk      (clk),
      .scan_en  (scan_en),
      .load     (push & (tail == 3'(i))),
      .data_in  (packet[94:0]),
      .data_out (slot[i])
    );
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // READ PORTS
  assign head_packet = slot[head];
  assign selected = head + {2'd0, second_selected};
  assign selected_valid = (count > {3'd0, second_selected});
  assign selected_packet = slot[selected];

  // CREDITS
  // Eight owed after reset
  assign credit_next = (owed != 4'd0) | pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 4'd8;
      credit <= 1'b0;
    end else begin
      owed <= owed + {3'd0, pop} - {3'd0, credit_next};
      credit <= credit_next;
    end
  end

endmodule
