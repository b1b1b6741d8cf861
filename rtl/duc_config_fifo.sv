module duc_config_fifo (
  input  logic        hclk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        push,
  input  logic [37:0] push_entry,
  output logic        write_blocked,
  output logic [3:0]  write_used,
  output logic        write_pending,
  input  logic        pop,
  output logic        read_valid,
  output logic [37:0] read_entry
);

  logic        clear_request;
  logic        h_req;
  logic        c_req;
  logic        h_clear;
  logic        h_clear_seen;
  logic        c_block;
  logic        c_block_seen;
  logic        release_c;

  logic [37:0] entries [8];

  logic        write_enable;
  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_seen;
  logic [3:0]  read_binary;
  logic [3:0]  read_binary_next;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_seen;
  logic [3:0]  read_binary_seen;
  logic [3:0]  used;

  // clear request into both domains
  assign clear_request = ~(rst_n & hresetn);

  duc_sync_cell u_request_hclk (
    .clk(hclk),
    .d  (clear_request),
    .q  (h_req)
  );

  duc_sync_cell u_request_clk (
    .clk(clk),
    .d  (clear_request),
    .q  (c_req)
  );

  duc_sync_cell u_block_seen (
    .clk(hclk),
    .d  (c_block),
    .q  (c_block_seen)
  );

  duc_sync_cell u_clear_seen (
    .clk(clk),
    .d  (h_clear),
    .q  (h_clear_seen)
  );

  // pointer crossings
  for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
    duc_sync_cell u_write_gray (
      .clk(clk),
      .d  (write_gray[i]),
      .q  (write_gray_seen[i])
    );

    duc_sync_cell u_read_gray (
      .clk(hclk),
      .d  (read_gray[i]),
      .q  (read_gray_seen[i])
    );
  end

  // write side
  // each side clears its own pointer only while the other side is blocked,
  // so neither pointer ever changes under its synchronizer during a clear
  assign write_blocked = h_clear | h_req | c_block_seen;
  assign write_enable = push & ~write_blocked;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge hclk) begin
    h_clear <= c_block_seen | (h_clear & h_req);
  end

  always_ff @(posedge hclk) begin
    if (h_clear) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge hclk) begin
    for (int e = 0; e < 8; e++) begin
      if (write_enable && write_binary[2:0] == e[2:0]) begin
        entries[e] <= push_entry;
      end
    end
  end

  // fill level seen from the write side
  assign read_binary_seen[3] = read_gray_seen[3];
  assign read_binary_seen[2] = ^read_gray_seen[3:2];
  assign read_binary_seen[1] = ^read_gray_seen[3:1];
  assign read_binary_seen[0] = ^read_gray_seen[3:0];

  assign used = write_binary - read_binary_seen;
  assign write_used = used;
  assign write_pending = used != 4'd0;

  // read side
  assign release_c = ~c_req & h_clear_seen & (write_gray_seen == 4'd0) & (read_gray == 4'd0);

  always_ff @(posedge clk) begin
    c_block <= c_req | (c_block & ~release_c);
  end

  assign read_valid = ~c_block & (read_gray != write_gray_seen);
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk) begin
    if (c_block && h_clear_seen) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign read_entry = entries[read_binary[2:0]];

endmodule
