// Rewrite heads in two 64x256 macros (bytes 0 to 31 and 32 to 63 of head h at address h)
// and their descriptors in a 64-entry table of flops. A commit writes a staged head to both
// macros and its descriptor to the table in one cycle, and only in a cycle in which no
// template read holds the port, so a copy sees either the old or the new template whole.
// The macro output is not held, so every read is captured in the head register.
module hrw_template_store
  import hrw_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // descriptor lookup for the scheduler
  input  logic [5:0]   lookup_template,
  output logic [6:0]   lookup_head_length,
  output logic [5:0]   lookup_offset,
  output logic [2:0]   lookup_flags,

  // template address register
  input  logic         read_valid,
  input  logic [5:0]   read_template,

  // commit of the staged template
  input  logic         commit_request,
  input  logic [5:0]   commit_template,
  input  logic [511:0] staged_head,
  input  logic [15:0]  staged_descriptor,
  output logic         commit_go,

  // memory test
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_pattern,
  output logic [255:0] low_data,
  output logic [255:0] high_data,

  // head register
  output logic         head_valid,
  output logic [511:0] head
);

  logic [15:0]  descriptor_table [TEMPLATES];
  logic         enable;
  logic         write_enable;
  logic [5:0]   address;
  logic [511:0] macro_data;
  logic         head_clk;
  logic         read_data_valid;

  assign commit_go = commit_request && !read_valid && !bist_active;

  // descriptor table
  for (genvar i = 0; i < TEMPLATES; i++) begin : g_table
    logic entry_clk;

    hrw_clock_gate u_gate (
      .clk(clk),
      .enable(reset || (commit_go && commit_template == 6'(i))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [15:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= reset ? 16'd0 : staged_descriptor;
    end

    assign descriptor_table[i] = entry;
  end

  assign lookup_head_length = descriptor_table[lookup_template][6:0];
  assign lookup_offset = descriptor_table[lookup_template][12:7];
  assign lookup_flags = descriptor_table[lookup_template][15:13];

  // macro port
  always_comb begin
    if (bist_active) begin
      enable = bist_enable;
      write_enable = bist_write;
      address = bist_address;
      macro_data = {512{bist_pattern}};
    end else if (commit_go) begin
      enable = 1'b1;
      write_enable = 1'b1;
      address = commit_template;
      macro_data = staged_head;
    end else begin
      enable = read_valid;
      write_enable = 1'b0;
      address = read_template;
      macro_data = staged_head;
    end
  end

  hrw_sram_64x256 u_low (
    .clk(clk),
    .enable(enable),
    .write(write_enable),
    .address(address),
    .write_data(macro_data[255:0]),
    .read_data(low_data)
  );

  hrw_sram_64x256 u_high (
    .clk(clk),
    .enable(enable),
    .write(write_enable),
    .address(address),
    .write_data(macro_data[511:256]),
    .read_data(high_data)
  );

  // head register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_data_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      read_data_valid <= read_valid && !bist_active;
      head_valid <= read_data_valid;
    end
  end

  hrw_clock_gate u_head_gate (
    .clk(clk),
    .enable(read_data_valid),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= {high_data, low_data};
  end

endmodule
