// Relay registers that carry a bus along the spine.
module rsm_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,
  parameter bit RESET = 1'b1        // data that travels with a valid bit needs none
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES:0][WIDTH-1:0] stage;

  assign stage[0] = d;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    if (RESET) begin : g_reset
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage[i+1] <= '0;
        end else begin
          stage[i+1] <= stage[i];
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        stage[i+1] <= stage[i];
      end
    end
  end

  assign q = stage[STAGES];

endmodule
