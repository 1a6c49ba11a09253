// Relay registers that carry a bus along the spine.
module rsm_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES:0][WIDTH-1:0] stage;

  assign stage[0] = d;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage[i+1] <= '0;
      end else begin
        stage[i+1] <= stage[i];
      end
    end
  end

  assign q = stage[STAGES];

endmodule
