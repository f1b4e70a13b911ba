// Eviction staging store of 64 tiles, three 128-bit macros side by side.
module evict_staging
  import dtc_pkg::*;
(
  input  logic                 clk,

  // INTAKE WRITE
  input  logic                 stage_write_valid,
  input  logic [7:0]           stage_write_address,
  input  logic [BEAT_BITS-1:0] stage_write_data,

  // FIT READ
  input  logic                 fit_read_valid,
  input  logic [7:0]           fit_read_address,
  output logic                 fit_read_grant,

  // RAW READ
  input  logic                 raw_read_valid,
  input  logic [7:0]           raw_read_address,
  output logic                 raw_read_grant,

  output logic [BEAT_BITS-1:0] stage_read_data
);

  // PORT ARBITER
  logic       bank_enable;
  logic [7:0] bank_address;

  assign fit_read_grant = fit_read_valid & ~stage_write_valid;
  assign raw_read_grant = raw_read_valid & ~stage_write_valid & ~fit_read_valid;
  assign bank_enable = stage_write_valid | fit_read_valid | raw_read_valid;

  always_comb begin
    if (stage_write_valid) begin
      bank_address = stage_write_address;
    end else if (fit_read_valid) begin
      bank_address = fit_read_address;
    end else begin
      bank_address = raw_read_address;
    end
  end

  // MACROS
  sram_256x128 u_bank0 (
    .clk(clk),
    .enable(bank_enable),
    .write(stage_write_valid),
    .address(bank_address),
    .write_data(stage_write_data[127:0]),
    .read_data(stage_read_data[127:0])
  );

  sram_256x128 u_bank1 (
    .clk(clk),
    .enable(bank_enable),
    .write(stage_write_valid),
    .address(bank_address),
    .write_data(stage_write_data[255:128]),
    .read_data(stage_read_data[255:128])
  );

  sram_256x128 u_bank2 (
    .clk(clk),
    .enable(bank_enable),
    .write(stage_write_valid),
    .address(bank_address),
    .write_data(stage_write_data[383:256]),
    .read_data(stage_read_data[383:256])
  );

endmodule
