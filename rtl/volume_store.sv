// Eight volume banks and the surface map, with the write and read port selection.
module volume_store (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [7:0]   write_bank,
  input  logic [8:0]   write_address,
  input  logic [31:0]  write_data,
  input  logic         map_write,
  input  logic [9:0]   map_address,
  input  logic [5:0]   map_data,
  input  logic [7:0]   bank_read,
  input  logic [8:0]   read_address,
  input  logic         map_read,
  output logic [255:0] bank_data,
  output logic [7:0]   map_data_even,
  output logic [7:0]   map_data_odd
);

  // Acquisition and readout never overlap, so one address bus serves all eight banks.
  logic [8:0] bank_address;

  assign bank_address = write_enable ? write_address : read_address;

  // VOLUME BANKS

  sram_512x32 u_bank0 (
    .clk  (clk),
    .csb0 (!(write_bank[0] || bank_read[0])),
    .web0 (!write_bank[0]),
    .addr0(bank_address),
    .din0 (write_data),
    .dout0(bank_data[31:0])
  );

  sram_512x32 u_bank1 (
    .clk  (clk),
    .csb0 (!(write_bank[1] || bank_read[1])),
    .web0 (!write_bank[1]),
    .addr0(bank_address),
    .din0 (write_data),
    .dout0(bank_data[63:32])
  );

  sram_512x32 u_bank2 (
    .clk  (clk),
    .csb0 (!(write_bank[2] || bank_read[2])),
    .web0 (!write_bank[2]),
    .addr0(bank_address),
    .din0 (write_data),
    .dout0(bank_data[95:64])
  );

  sram_512x32 u_bank3 (
    .clk  (clk),
    .csb0 (!(write_bank[3] || bank_read[3])),
    .web0 (!write_bank[3]),
    .addr0(bank_address),
    .din0 (write_data),
    .dout0(bank_data[127:96])
  );

  sram_512x32 u_bank4 (
    .clk  (clk),
    .csb0 (!(write_bank[4] || bank_read[4])),
    .web0 (!write_bank[4]),
    .addr0(bank_address),
    .din0 (write_data),
    .dout0(bank_data[159:128])
  );

  sram_512x32 u_bank5 (
    .clk  (clk),
    .csb0 (!(write_bank[5] || bank_read[5])),
    .web0 (!write_bank[5]),
    .addr0(bank_address),
    .din0 (write_data),
    .dout0(bank_data[191:160])
  );

  sram_512x32 u_bank6 (
    .clk  (clk),
    .csb0 (!(write_bank[6] || bank_read[6])),
    .web0 (!write_bank[6]),
    .addr0(bank_address),
    .din0 (write_data),
    .dout0(bank_data[223:192])
  );

  sram_512x32 u_bank7 (
    .clk  (clk),
    .csb0 (!(write_bank[7] || bank_read[7])),
    .web0 (!write_bank[7]),
    .addr0(bank_address),
    .din0 (write_data),
    .dout0(bank_data[255:224])
  );

  // SURFACE MAP
  // Reads take even entries on port 0 and odd entries on port 1.

  sram_1024x8 u_surface_map (
    .clk  (clk),
    .csb0 (!(map_write || map_read)),
    .web0 (!map_write),
    .addr0(map_write ? map_address : {read_address, 1'b0}),
    .din0 ({2'b00, map_data}),
    .dout0(map_data_even),
    .csb1 (!map_read),
    .addr1({read_address, 1'b1}),
    .dout1(map_data_odd)
  );

endmodule
