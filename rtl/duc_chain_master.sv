module duc_chain_master (
  input  logic             clk,
  input  logic             chain_rst_n,
  input  logic             landing_launch,
  input  logic             sync_enable,
  input  logic             sync,
  input  logic             fifo_valid,
  input  logic [37:0]      fifo_entry,
  output logic             fifo_pop,
  output logic             chain_busy,
  output logic [3:0]       head_valid,
  output logic [3:0][1:0]  head_hop,
  output logic [3:0][3:0]  head_addr,
  output logic [3:0][31:0] head_data,
  output logic [3:0]       head_sync,
  output logic [3:0][1:0]  head_sync_wait,
  output logic [3:0]       head_rst_n
);

  logic             sync_sample;
  logic             sync_word;
  logic             staged_valid;
  logic [3:0]       staged_channel;
  logic [1:0]       staged_register;
  logic [31:0]      staged_value;
  logic [1:0]       staged_position;
  logic             slot_taken;
  logic [2:0]       flight;
  logic             issue;

  logic [3:1]       delay_valid;
  logic [3:1][1:0]  delay_chain;
  logic [3:1][1:0]  delay_position;
  logic [3:1][1:0]  delay_register;
  logic [3:1][31:0] delay_value;

  logic [3:0]       launch_write;
  logic [3:0][1:0]  launch_write_position;
  logic [3:0][1:0]  launch_write_register;
  logic [3:0][31:0] launch_write_value;

  logic [3:0]       launch_valid;
  logic [3:0][1:0]  launch_hop;
  logic [3:0][1:0]  launch_register;
  logic [3:0][31:0] launch_data;
  logic [3:0]       launch_sync;
  logic [3:0]       launch_rst_n;

  logic [3:2]       south_valid;
  logic [3:2][1:0]  south_hop;
  logic [3:2][1:0]  south_register;
  logic [3:2][31:0] south_data;
  logic [3:2]       south_sync;
  logic [3:2]       south_rst_n;

  // sync request
  always_ff @(posedge clk) begin
    sync_sample <= sync;
  end

  assign sync_word = landing_launch | (sync_sample & sync_enable);

  // staged entry
  assign issue = staged_valid & ~slot_taken;
  assign fifo_pop = fifo_valid & chain_rst_n & (~staged_valid | issue);

  always_ff @(posedge clk) begin
    if (!chain_rst_n) begin
      staged_valid <= 1'b0;
    end else if (fifo_pop) begin
      staged_valid <= 1'b1;
    end else if (issue) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      staged_channel <= fifo_entry[37:34];
      staged_register <= fifo_entry[33:32];
      staged_value <= fifo_entry[31:0];
    end
  end

  // position 0 is the tile next to the centre column
  assign staged_position = staged_channel[2] ? staged_channel[1:0] : ~staged_channel[1:0];

  // launch delay
  // A write to the tile at position p leaves the head 3 - p cycles after it
  // is issued, so that it reaches its shadow register at the same edge on
  // every tile. It then lands with the sync word that it was issued with and
  // every later one, and with no earlier one, at any sync spacing. Stage k
  // holds the write issued k cycles ago until its launch.
  always_ff @(posedge clk) begin
    delay_valid[1] <= chain_rst_n & issue & (staged_position != 2'd3);
    delay_chain[1] <= staged_channel[3:2];
    delay_position[1] <= staged_position;
    delay_register[1] <= staged_register;
    delay_value[1] <= staged_value;
    for (int k = 2; k <= 3; k++) begin
      delay_valid[k] <= chain_rst_n & delay_valid[k - 1] & (delay_position[k - 1] != 2'(4 - k));
      delay_chain[k] <= delay_chain[k - 1];
      delay_position[k] <= delay_position[k - 1];
      delay_register[k] <= delay_register[k - 1];
      delay_value[k] <= delay_value[k - 1];
    end
  end

  // a chain head carries one write a cycle, so a write waits while an
  // earlier one on its chain is due at the head in the same cycle
  always_comb begin
    slot_taken = 1'b0;
    for (int k = 1; k <= 3; k++) begin
      if (delay_valid[k] && delay_chain[k] == staged_channel[3:2]
          && {1'b0, delay_position[k]} + 3'(k) == {1'b0, staged_position}) begin
        slot_taken = 1'b1;
      end
    end
  end

  // the write due at each head
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      launch_write[x] = issue & (staged_channel[3:2] == x[1:0]) & (staged_position == 2'd3);
      launch_write_position[x] = staged_position;
      launch_write_register[x] = staged_register;
      launch_write_value[x] = staged_value;
      for (int k = 1; k <= 3; k++) begin
        if (delay_valid[k] && delay_chain[k] == x[1:0] && delay_position[k] == 2'(3 - k)) begin
          launch_write[x] = 1'b1;
          launch_write_position[x] = delay_position[k];
          launch_write_register[x] = delay_register[k];
          launch_write_value[x] = delay_value[k];
        end
      end
    end
  end

  // busy until the last write has reached its shadow register
  always_ff @(posedge clk) begin
    if (!chain_rst_n) begin
      flight <= 3'd0;
    end else if (issue) begin
      flight <= 3'd6;
    end else if (flight != 3'd0) begin
      flight <= flight - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    chain_busy <= fifo_valid | staged_valid | (flight != 3'd0);
  end

  // launch registers
  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      launch_valid[x] <= chain_rst_n & launch_write[x];
      launch_sync[x] <= chain_rst_n & sync_word;
      launch_rst_n[x] <= chain_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      if (launch_write[x]) begin
        launch_hop[x] <= launch_write_position[x];
        launch_register[x] <= launch_write_register[x];
        launch_data[x] <= launch_write_value[x];
      end
    end
  end

  // south delay
  // the south chains start one cycle later to match the feedthrough
  always_ff @(posedge clk) begin
    south_valid <= launch_valid[3:2];
    south_hop <= launch_hop[3:2];
    south_register <= launch_register[3:2];
    south_data <= launch_data[3:2];
    south_sync <= launch_sync[3:2];
    south_rst_n <= launch_rst_n[3:2];
  end

  // chain heads
  assign head_valid = {south_valid, launch_valid[1:0]};
  assign head_hop = {south_hop, launch_hop[1:0]};
  assign head_data = {south_data, launch_data[1:0]};
  assign head_sync = {south_sync, launch_sync[1:0]};
  assign head_rst_n = {south_rst_n, launch_rst_n[1:0]};

  assign head_sync_wait = {4{2'd3}};

  assign head_addr[0] = {2'd0, launch_register[0]};
  assign head_addr[1] = {2'd0, launch_register[1]};
  assign head_addr[2] = {2'd0, south_register[2]};
  assign head_addr[3] = {2'd0, south_register[3]};

endmodule
