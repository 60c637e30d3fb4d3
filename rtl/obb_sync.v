module obb_sync #(
  parameter integer STAGES = 2,
  parameter [0:0] RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire rst,
  input  wire data_in,
  output wire data_out
);

  reg [STAGES-1:0] sync_stage;

  always @(posedge clk) begin
    if (rst) begin
      sync_stage <= {STAGES{RESET_VALUE}};
    end else begin
      sync_stage <= {sync_stage[STAGES-2:0], data_in};
    end
  end

  assign data_out = sync_stage[STAGES-1];

endmodule
