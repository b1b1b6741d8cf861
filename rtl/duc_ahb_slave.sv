module duc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        compute_in_reset,
  input  logic        chain_busy,
  input  logic        fifo_blocked,
  input  logic [3:0]  fifo_used,
  input  logic        fifo_pending,
  output logic        fifo_push,
  output logic [37:0] fifo_entry,
  output logic        bank_clear,
  output logic        bank_write,
  output logic [5:0]  bank_write_index,
  output logic [31:0] bank_write_value,
  output logic [5:0]  bank_read_index,
  input  logic [31:0] bank_read_value
);

  localparam logic [31:0] IDENTIFIER = 32'h4455_4301;

  logic        reset_done;
  logic        compute_reset_seen;
  logic        chain_busy_seen;

  logic        take;
  logic        address_id;
  logic        address_status;
  logic        address_channel;
  logic        size_error;
  logic        misaligned;
  logic        address_error;
  logic [3:0]  address_lanes;

  logic        ap_write;
  logic        ap_channel;
  logic        ap_status;
  logic        ap_error;
  logic [5:0]  ap_index;
  logic [3:0]  ap_lanes;

  logic        ready;
  logic        error;
  logic        done;
  logic        waiting;
  logic        error_first;
  logic        write_done;

  logic        decide_write;
  logic        decide_channel;
  logic        decide_error;
  logic [3:0]  queued;
  logic        room;
  logic        fail;
  logic        hold;

  logic        read_channel;
  logic        read_status;
  logic        forward;
  logic [31:0] status;
  logic [31:0] read_word;
  logic [31:0] data;
  logic [31:0] merged;
  logic [31:0] write_value;

  logic [2:1]  commit_valid;
  logic [37:0] commit_entry [2:1];
  logic        pending_seen;

  // synchronizers
  duc_sync_cell u_reset_sync (
    .clk(hclk),
    .d  (hresetn),
    .q  (reset_done)
  );

  duc_sync_cell u_compute_reset_sync (
    .clk(hclk),
    .d  (compute_in_reset),
    .q  (compute_reset_seen)
  );

  duc_sync_cell u_busy_sync (
    .clk(hclk),
    .d  (chain_busy),
    .q  (chain_busy_seen)
  );

  // address decode
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_id = ahb_haddr[11:2] == 10'h000;
  assign address_status = ahb_haddr[11:2] == 10'h001;
  assign address_channel = (ahb_haddr[11:8] == 4'h1) & (ahb_haddr[3:2] != 2'd3);
  assign size_error = ahb_hsize > 3'd2;
  assign misaligned = ((ahb_hsize == 3'd1) & ahb_haddr[0]) | ((ahb_hsize == 3'd2) & (ahb_haddr[1:0] != 2'd0));
  assign address_error = size_error | misaligned | ~(address_id | address_status | address_channel) | (ahb_hwrite & ~address_channel);

  always_comb begin
    case (ahb_hsize[1:0])
      2'd0: address_lanes = 4'b0001 << ahb_haddr[1:0];
      2'd1: address_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: address_lanes = 4'b1111;
    endcase
  end

  // address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ap_write <= 1'b0;
      ap_channel <= 1'b0;
      ap_status <= 1'b0;
      ap_error <= 1'b0;
    end else if (take) begin
      ap_write <= ahb_hwrite;
      ap_channel <= address_channel;
      ap_status <= address_status;
      ap_error <= address_error;
    end
  end

  always_ff @(posedge hclk) begin
    if (take) begin
      ap_index <= ahb_haddr[7:2];
      ap_lanes <= address_lanes;
    end
  end

  // response
  // the decision for a data phase is taken at its first edge and again at
  // every edge while it waits, so that HREADYOUT and HRESP come from flip-flops
  assign waiting = ~ready & ~error;
  assign error_first = ~ready & error;
  assign write_done = done & ap_write & ap_channel;

  assign decide_write = waiting ? ap_write : ahb_hwrite;
  assign decide_channel = waiting ? ap_channel : address_channel;
  assign decide_error = waiting ? ap_error : address_error;

  // writes in the fifo and on their way to it, the one leaving this cycle included
  assign queued = fifo_used + 4'(write_done) + 4'(commit_valid[1]) + 4'(commit_valid[2]);
  assign room = queued < 4'd8;
  assign fail = reset_done & (decide_error | (decide_channel & compute_reset_seen));
  assign hold = ~reset_done | (decide_channel & decide_write & (fifo_blocked | ~room));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ready <= 1'b1;
      error <= 1'b0;
      done <= 1'b0;
    end else if (error_first) begin
      ready <= 1'b1;
      error <= 1'b1;
      done <= 1'b0;
    end else if (waiting || take) begin
      ready <= ~fail & ~hold;
      error <= fail;
      done <= ~fail & ~hold;
    end else begin
      ready <= 1'b1;
      error <= 1'b0;
      done <= 1'b0;
    end
  end

  assign ahb_hreadyout = ready;
  assign ahb_hresp = error;

  // read data
  // a read right behind a write to the same register takes the merged value
  // Busy covers a write from the edge that completes it: on its way to the
  // fifo, in the fifo, and one cycle longer than the fifo holds it, since the
  // chain's busy flag crosses on a synchronizer of its own and may be seen a
  // cycle after the read pointer.
  always_ff @(posedge hclk) begin
    pending_seen <= fifo_pending;
  end

  assign status = {30'd0, write_done | (|commit_valid) | fifo_pending | pending_seen | chain_busy_seen, compute_reset_seen};
  assign read_channel = waiting ? ap_channel : address_channel;
  assign read_status = waiting ? ap_status : address_status;
  assign bank_read_index = waiting ? ap_index : ahb_haddr[7:2];
  assign forward = write_done & (ahb_haddr[7:2] == ap_index);

  always_comb begin
    if (read_channel) begin
      read_word = forward ? write_value : bank_read_value;
    end else if (read_status) begin
      read_word = status;
    end else begin
      read_word = IDENTIFIER;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data <= 32'd0;
    end else if (waiting || take) begin
      data <= read_word;
    end
  end

  assign ahb_hrdata = data;

  // write merge
  // the data register holds the old value of the addressed register
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      merged[8 * b +: 8] = ap_lanes[b] ? ahb_hwdata[8 * b +: 8] : data[8 * b +: 8];
    end
  end

  always_comb begin
    case (ap_index[1:0])
      2'd0: write_value = merged;
      2'd1: write_value = {16'd0, merged[15:0]};
      default: write_value = {30'd0, merged[1:0]};
    endcase
  end

  // register bank and fifo
  assign bank_clear = ~reset_done | compute_reset_seen;
  assign bank_write = write_done;
  assign bank_write_index = ap_index;
  assign bank_write_value = write_value;

  // write commit
  // A completed write enters the fifo two edges later, and only if the reset
  // synchronizer saw hresetn high at the edge that completed it, so a data
  // phase that the assertion cuts is abandoned. The assertion is asynchronous
  // and may leave the address-phase, ready and done flip-flops metastable at
  // one edge. What they hold then reaches the write pointer and the entries
  // three edges later, through these two stages, gated by hresetn as sampled
  // at the edge after, which is low. The stages therefore take no reset from
  // hresetn. A clear in progress drops the push as well.
  always_ff @(posedge hclk) begin
    commit_valid[1] <= write_done;
    commit_entry[1] <= {ap_index, write_value};
    commit_valid[2] <= commit_valid[1];
    commit_entry[2] <= commit_entry[1];
  end

  assign fifo_push = commit_valid[2] & reset_done & ~fifo_blocked;
  assign fifo_entry = commit_entry[2];

endmodule
