module obb_page_store #(
  parameter integer PAGES = 6
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 test_mode,
  input  wire [PAGES-1:0]     write_enable,
  input  wire [5:0]           write_address,
  input  wire [511:0]         write_data,
  input  wire [PAGES-1:0]     read_enable,
  input  wire [5:0]           read_address,
  output wire [PAGES*512-1:0] read_data
);

  genvar p;

  generate
    for (p = 0; p < PAGES; p = p + 1) begin : g_page
      wire         page_clk;
      wire         access;
      wire [5:0]   address;
      wire [255:0] north_write_data;
      wire [255:0] south_write_data;

      assign access = write_enable[p] | read_enable[p];

      // address and write data stay at zero while the page is idle
      assign address = ({6{write_enable[p]}} & write_address) | ({6{read_enable[p]}} & read_address);
      assign north_write_data = write_data[255:0] & {256{write_enable[p]}};
      assign south_write_data = write_data[511:256] & {256{write_enable[p]}};

      obb_clock_gate u_clock_gate (
        .clk(clk),
        .enable(access | rst),
        .test_enable(test_mode),
        .gated_clk(page_clk)
      );

      obb_sram u_north (
        .clk(page_clk),
        .chip_enable(access),
        .write_enable(write_enable[p]),
        .address(address),
        .write_data(north_write_data),
        .read_data(read_data[p*512 +: 256])
      );

      obb_sram u_south (
        .clk(page_clk),
        .chip_enable(access),
        .write_enable(write_enable[p]),
        .address(address),
        .write_data(south_write_data),
        .read_data(read_data[p*512+256 +: 256])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst) begin
      assert ((write_enable & read_enable) == 0);
    end
  end

endmodule
