// Entry-valid map: two generations of 512K valid bits
//
// Each generation holds one bank per hash, and each bank is sixteen 8K x 2 block
// RAMs with one bucket (both slot bits) per word. Port A of every block serves the
// bucket reads, so a read returns the bucket word of both banks three cycles later.
// Every block's output is registered beside it, because the block RAM's own output is
// slow and the 64 blocks are spread over the die.
// Port B takes the single bucket writes of the live generation, or clears a whole
// generation at one word per block per cycle, 8192 cycles in all.
module flow_valid_map
  import ackf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [BUCKET_W-1:0] read_bucket0,
  input  logic [BUCKET_W-1:0] read_bucket1,
  input  logic                read_copy,
  output logic [1:0]          read_word0,
  output logic [1:0]          read_word1,

  input  logic                write_enable,
  input  logic                write_copy,
  input  logic                write_bank,
  input  logic [BUCKET_W-1:0] write_bucket,
  input  logic [1:0]          write_word,

  input  logic [1:0]          clear_start,
  output logic [1:0]          clearing
);

  localparam int BLOCKS  = 16;
  localparam int BLOCK_W = 13;

  // background clear
  logic [BLOCK_W-1:0] clear_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clearing      <= '0;
      clear_address <= '0;
    end else if (clearing != '0) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == '1)
        clearing <= '0;
    end else if (clear_start != '0) begin
      clearing      <= clear_start;
      clear_address <= '0;
    end
  end

  // block select of a read, two copies by two banks of data
  logic [3:0] read_block0 [2], read_block1 [2];
  logic       read_copy_held [2];
  logic [1:0] block_data [2][2][BLOCKS];

  always_ff @(posedge clk) begin
    read_block0[0]    <= read_bucket0[BUCKET_W-1:BLOCK_W];
    read_block1[0]    <= read_bucket1[BUCKET_W-1:BLOCK_W];
    read_copy_held[0] <= read_copy;
    read_block0[1]    <= read_block0[0];
    read_block1[1]    <= read_block1[0];
    read_copy_held[1] <= read_copy_held[0];
  end

  for (genvar copy = 0; copy < 2; copy++) begin : generation
    for (genvar bank = 0; bank < 2; bank++) begin : hash_bank
      for (genvar block = 0; block < BLOCKS; block++) begin : ram
        logic [1:0]         words [1 << BLOCK_W];
        logic               port_b_enable;
        logic [BLOCK_W-1:0] port_b_address;
        logic [1:0]         port_b_data;
        logic [BLOCK_W-1:0] port_a_address;
        logic [1:0]         port_a_data, port_a_held;

        assign port_b_enable  = clearing[copy] ||
                                (write_enable && write_copy == copy && write_bank == bank &&
                                 write_bucket[BUCKET_W-1:BLOCK_W] == block);
        assign port_b_address = clearing[copy] ? clear_address : write_bucket[BLOCK_W-1:0];
        assign port_b_data    = clearing[copy] ? 2'b00 : write_word;
        assign port_a_address = bank == 0 ? read_bucket0[BLOCK_W-1:0] : read_bucket1[BLOCK_W-1:0];

        always_ff @(posedge clk)
          if (port_b_enable)
            words[port_b_address] <= port_b_data;

        always_ff @(posedge clk)
          port_a_data <= words[port_a_address];

        always_ff @(posedge clk)
          port_a_held <= port_a_data;

        assign block_data[copy][bank][block] = port_a_held;
      end
    end
  end

  // block and generation select
  always_ff @(posedge clk) begin
    read_word0 <= block_data[read_copy_held[1]][0][read_block0[1]];
    read_word1 <= block_data[read_copy_held[1]][1][read_block1[1]];
  end

`ifdef ACKF_ASSERT
  always_ff @(posedge clk or posedge rst)
    if (!rst && write_enable)
      assert (!clearing[write_copy])
        else $error("valid map: bucket write into a generation being cleared");
`endif

endmodule
