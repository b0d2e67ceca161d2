module background_invariant (
  input logic [602:0]  original_pipeline,
  input logic [248:0]  original_parked,
  input logic [779:0]  original_reads,
  input logic [602:0]  changed_pipeline,
  input logic [248:0]  changed_parked,
  input logic [779:0]  changed_reads,
  input logic          original_held_valid,
  input logic [8:0]    original_held_address,
  input logic [7:0]    original_held_mask,
  input logic [63:0]   original_held_word,
  input logic          changed_held_valid,
  input logic [8:0]    changed_held_address,
  input logic [7:0]    changed_held_mask,
  input logic [63:0]   changed_held_word,
  input logic [8:0]    tracked_address,
  input logic          tracked_written,
  input logic [63:0]   tracked_word,
  input logic          write_last,
  input logic          write_before,
  input logic          read_last,
  input logic          clearing,
  input logic [33:0]   pipeline_busy
);

  // bytes under the parked mask
  logic [63:0] held_bits;

  for (genvar position = 0; position < 8; position++) begin : g_held_bits
    assign held_bits[8*position +: 8] = {8{changed_held_mask[position]}};
  end

  // A copy that the changed unit parks alone follows a bank-1 write in the
  // cycle before, or two cycles before with a prefetch between. At the tracked
  // address the bank word already holds the bytes of its mask.
  logic parked_alone;
  logic parked_here;

  assign parked_alone = changed_held_valid & ~original_held_valid;
  assign parked_here  = parked_alone & (changed_held_address == tracked_address);

  // relation between the copies
  always @* begin
    assert (original_pipeline == changed_pipeline);
    assert (original_parked == changed_parked);
    assert (original_reads == changed_reads);
    assert (~original_held_valid | (changed_held_valid
                                    & (changed_held_address == original_held_address)
                                    & (changed_held_mask == original_held_mask)
                                    & (changed_held_word == original_held_word)));
    assert (~changed_held_valid | write_last | (write_before & read_last));
    assert (~clearing | ((pipeline_busy == 34'd0) & ~changed_held_valid));
    assert (~parked_here | (tracked_written & (((tracked_word ^ changed_held_word) & held_bits) == 64'd0)));
  end

  // a parked copy at the tracked address with a partial mask
  always @* begin
    cover (parked_here & (changed_held_mask != 8'hff) & (changed_held_mask != 8'h00));
  end

endmodule
