// Fill staging of the read returns in two 64x256 macros, written through a skid register.
module fill_staging (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // RETURN PORT
  input  logic         mx_return_valid,
  output logic         mx_return_ready,
  input  logic [5:0]   mx_return_id,
  input  logic         mx_return_beat,
  input  logic [255:0] mx_return_data,
  output logic         return_accept_valid,
  output logic [5:0]   return_accept_id,
  output logic         return_accept_beat,
  input  logic         sweep_done,

  // DECODER PORT
  input  logic         fill_read_valid,
  input  logic [5:0]   fill_read_slot,
  input  logic         fill_read_beat,
  output logic [255:0] fill_read_data,
  output logic [63:0]  beat0_arrived,
  output logic [63:0]  beat1_arrived,
  input  logic         arrived_clear_valid,
  input  logic [5:0]   arrived_clear_slot
);

  // RETURN AND SKID REGISTERS
  logic         return_valid;
  logic [5:0]   return_id;
  logic         return_beat;
  logic [255:0] return_data;
  logic         skid_valid;
  logic [5:0]   skid_id;
  logic         skid_beat;
  logic [255:0] skid_data;

  logic accept;
  logic skid_write;
  logic return_write;
  logic return_to_skid;
  logic skid_valid_next;
  logic return_valid_next;

  // A write may use a macro only in a cycle in which the decoder does not
  // read it. The skid entry is older, so it goes first.
  logic [1:0] macro_read;

  assign macro_read[0] = fill_read_valid & ~fill_read_beat;
  assign macro_read[1] = fill_read_valid & fill_read_beat;

  assign accept = mx_return_valid & mx_return_ready;
  assign skid_write = skid_valid & ~macro_read[skid_beat];
  assign return_write = return_valid & ~macro_read[return_beat] & ~(skid_write & (skid_beat == return_beat));
  assign return_to_skid = return_valid & ~return_write & (~skid_valid | skid_write);
  assign skid_valid_next = (skid_valid & ~skid_write) | return_to_skid;
  assign return_valid_next = accept | (return_valid & ~return_write & ~return_to_skid);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      return_valid <= 1'b0;
      skid_valid <= 1'b0;
      mx_return_ready <= 1'b0;
      return_accept_valid <= 1'b0;
    end else begin
      return_valid <= return_valid_next;
      skid_valid <= skid_valid_next;
      mx_return_ready <= sweep_done & ~(return_valid_next & skid_valid_next);
      return_accept_valid <= accept;
    end
  end

  // The return register takes the port in every cycle in which the port is
  // ready, which keeps mx_return_valid off the clock gate's enable. A
  // register that still holds a beat always has a full skid entry beside it,
  // and then mx_return_ready is low, so no held beat is overwritten.
  logic return_clk;

  clock_gate u_return_gate (
    .clk(clk),
    .enable(mx_return_ready),
    .scan_en(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_id <= mx_return_id;
    return_beat <= mx_return_beat;
    return_data <= mx_return_data;
  end

  logic skid_clk;

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(return_to_skid),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_id <= return_id;
    skid_beat <= return_beat;
    skid_data <= return_data;
  end

  // The return register holds the accepted beat in the cycle after the edge.
  assign return_accept_id = return_id;
  assign return_accept_beat = return_beat;

  // MACROS
  logic [1:0]   macro_write;
  logic [1:0]   macro_from_skid;
  logic [5:0]   macro_address [2];
  logic [255:0] macro_write_data [2];
  logic [255:0] macro_read_data [2];

  // The write data is selected from the skid entry's registers alone, which
  // keeps the decoder's read off the 256 data muxes. When the skid entry is
  // for macro m but may not write it, macro m is being read, so the return
  // register may not write it either and the data is unused.
  logic [1:0] data_from_skid;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_from_skid[m] = skid_write & (skid_beat == 1'(m));
    assign macro_write[m] = macro_from_skid[m] | (return_write & (return_beat == 1'(m)));
    assign data_from_skid[m] = skid_valid & (skid_beat == 1'(m));
    assign macro_write_data[m] = data_from_skid[m] ? skid_data : return_data;

    always_comb begin
      if (macro_read[m]) begin
        macro_address[m] = fill_read_slot;
      end else if (macro_from_skid[m]) begin
        macro_address[m] = skid_id;
      end else begin
        macro_address[m] = return_id;
      end
    end

    sram_64x256 u_sram (
      .clk(clk),
      .enable(macro_read[m] | macro_write[m]),
      .write(macro_write[m]),
      .address(macro_address[m]),
      .write_data(macro_write_data[m]),
      .read_data(macro_read_data[m])
    );
  end

  // READ DATA
  logic read_beat;

  always_ff @(posedge clk) begin
    read_beat <= fill_read_beat;
  end

  assign fill_read_data = read_beat ? macro_read_data[1] : macro_read_data[0];

  // ARRIVAL BITS
  logic [5:0]  write_slot [2];
  logic [63:0] arrived_set [2];
  logic [63:0] arrived_clear;
  logic        arrived_change;
  logic        arrived_clk;

  assign write_slot[0] = macro_from_skid[0] ? skid_id : return_id;
  assign write_slot[1] = macro_from_skid[1] ? skid_id : return_id;
  assign arrived_set[0] = macro_write[0] ? 64'd1 << write_slot[0] : '0;
  assign arrived_set[1] = macro_write[1] ? 64'd1 << write_slot[1] : '0;
  assign arrived_clear = {63'd0, arrived_clear_valid} << arrived_clear_slot;
  assign arrived_change = (|macro_write) | arrived_clear_valid | ~rst_sync_n;

  clock_gate u_arrived_gate (
    .clk(clk),
    .enable(arrived_change),
    .scan_en(scan_en),
    .gated_clk(arrived_clk)
  );

  always_ff @(posedge arrived_clk) begin
    if (!rst_sync_n) begin
      beat0_arrived <= '0;
      beat1_arrived <= '0;
    end else begin
      beat0_arrived <= (beat0_arrived & ~arrived_clear) | arrived_set[0];
      beat1_arrived <= (beat1_arrived & ~arrived_clear) | arrived_set[1];
    end
  end

endmodule
