// Two-entry write-back of segment results into the state and slot-map memories.
module rsm_write_back
  import rsm_ingress_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          result_valid,
  input  conn_record_t  result,
  output logic          result_room,

  input  logic          port_busy,
  output logic          write_valid,
  output conn_record_t  write_record,

  output logic          newest_pending,
  output conn_record_t  newest,
  output logic          older_pending,
  output conn_record_t  older
);

  logic write_older;
  logic write_newest;

  // PORT
  // The older entry always goes first, so the memories see results in order.
  assign write_older = older_pending && !port_busy;
  assign write_newest = newest_pending && !older_pending && !port_busy;
  assign write_valid = write_older || write_newest;
  assign write_record = older_pending ? older : newest;
  assign result_room = !newest_pending || write_newest || !older_pending || write_older;

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_pending <= 1'b0;
      older_pending <= 1'b0;
    end else begin
      if (write_older) begin
        older_pending <= 1'b0;
      end
      if (write_newest) begin
        newest_pending <= 1'b0;
      end
      if (result_valid) begin
        newest_pending <= 1'b1;
        if (newest_pending && !write_newest) begin
          older_pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      newest <= result;
      if (newest_pending && !write_newest) begin
        older <= newest;
      end
    end
  end

endmodule
