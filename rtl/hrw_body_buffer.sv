// Body ring of 256 words of 256 bits in two 128-bit macros, one access a cycle
module hrw_body_buffer (
  input  logic         clk,

  // body writer, first priority
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,

  // memory test, second priority
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern,

  // read-ahead, last priority
  input  logic         read,
  input  logic [7:0]   read_address,

  output logic [127:0] low_data,
  output logic [127:0] high_data
);

  logic         enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [255:0] macro_data;

  // port arbitration
  always_comb begin
    if (write) begin
      enable = 1'b1;
      write_enable = 1'b1;
      address = write_address;
      macro_data = write_data;
    end else if (bist_active) begin
      enable = bist_enable;
      write_enable = bist_write;
      address = bist_address;
      macro_data = {256{bist_pattern}};
    end else begin
      enable = read;
      write_enable = 1'b0;
      address = read_address;
      macro_data = write_data;
    end
  end

  hrw_sram_256x128 u_low (
    .clk(clk),
    .enable(enable),
    .write(write_enable),
    .address(address),
    .write_data(macro_data[127:0]),
    .read_data(low_data)
  );

  hrw_sram_256x128 u_high (
    .clk(clk),
    .enable(enable),
    .write(write_enable),
    .address(address),
    .write_data(macro_data[255:128]),
    .read_data(high_data)
  );

endmodule
