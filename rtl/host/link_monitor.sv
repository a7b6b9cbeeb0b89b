// Port quarantine from link state and receive clock presence
module link_monitor #(
  parameter int GOOD_CYCLES = 750000
) (
  input  logic clk, rst,
  input  logic link_up, rxc_present,
  output logic quarantine,
  output logic quarantine_event
);

  localparam int COUNT_W = $clog2(GOOD_CYCLES + 1);

  logic [COUNT_W-1:0] good_count;

  // A port starts quarantined and leaves only after GOOD_CYCLES of clean link.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      quarantine       <= 1'b1;
      quarantine_event <= 1'b0;
      good_count       <= '0;
    end else begin
      quarantine_event <= 1'b0;
      if (!(link_up && rxc_present)) begin
        good_count <= '0;
        if (!quarantine) begin
          quarantine       <= 1'b1;
          quarantine_event <= 1'b1;
        end
      end else if (quarantine) begin
        if (good_count == COUNT_W'(GOOD_CYCLES - 1)) quarantine <= 1'b0;
        else                                          good_count <= good_count + 1'b1;
      end
    end
  end

endmodule
