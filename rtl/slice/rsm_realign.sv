// Byte rotator that cuts one beat out of a 64-byte window and zeroes its tail.
module rsm_realign (
  input  logic [511:0] window,        // byte i on bits 8i+7:8i
  input  logic [5:0]   start,         // window byte that becomes beat byte 0
  input  logic [5:0]   keep_bytes,    // beat bytes kept, 0 to 32
  output logic [255:0] beat
);

  // ROTATE
  // The largest step comes first. Each later step then reaches fewer window
  // bytes that can still land in the beat, and synthesis drops the rest.
  logic [511:0] rotated [7];

  assign rotated[0] = window;

  for (genvar k = 0; k < 6; k++) begin : g_stage
    localparam int SHIFT = 256 >> k;
    assign rotated[k+1] = start[5-k] ? {rotated[k][SHIFT-1:0], rotated[k][511:SHIFT]} : rotated[k];
  end

  // ZERO TAIL
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      beat[8*i +: 8] = (6'(i) < keep_bytes) ? rotated[6][8*i +: 8] : 8'h00;
    end
  end

endmodule
