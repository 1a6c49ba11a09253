module slice25_bank_return #(
  parameter bit SPACED_WRITES = 1     // never a write in three cycles in a row
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_valid,
  input  logic [7:0]   read_row,
  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  input  logic [15:0]  write_mask,
  input  logic [127:0] sram_read_data
);

  logic [127:0] read_word;
  logic         room_next;
  logic         urgent;
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;

  rsm_bank_ctrl u_bank_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_word       (read_word),
    .write_valid     (write_valid),
    .write_row       (write_row),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .room_next       (room_next),
    .urgent          (urgent),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data)
  );

  // START
  logic         started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // WRITES
  // The cell store lets a write through only in a cycle after room_next of
  // every bank, with a lane of this bank in the mask.
  logic         room_before;
  logic [1:0]   writes_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_before <= 1'b0;
    end else begin
      room_before <= room_next;
    end
    writes_before <= {writes_before[0], write_valid};
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (write_valid) begin
      assume (room_before && write_mask != '0);
    end
    if (SPACED_WRITES) begin
      assume (!(write_valid && writes_before == 2'b11));
    end
  end

  // MERGE RETURNS
  // An entry taken by a partial write while its merge read is in flight
  // would have the old row's bytes fill its gaps when the read returns. A
  // read returning in the cycle of the allocation is replaced by the write.
  logic [2:0]   in_flight;
  logic [2:0]   allocated;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      in_flight[i] = (u_bank_ctrl.stage_merge[0] && u_bank_ctrl.stage_entry[0] == 2'(i))
                  || (u_bank_ctrl.stage_merge[1] && u_bank_ctrl.stage_entry[1] == 2'(i));
      allocated[i] = u_bank_ctrl.allocate && u_bank_ctrl.free_index == 2'(i);
    end
  end

  always_comb begin
    if (started && rst_n) begin
      for (int i = 0; i < 3; i++) begin
        if (allocated[i] && in_flight[i]) begin
          assert (write_mask == '1);
        end
      end
    end
  end

endmodule
