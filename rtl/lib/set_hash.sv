// Candidate sets of a key in the two hash tables of a table with a stash.
module set_hash #(
  parameter int KEY_BITS = 60,
  parameter int SET_BITS = 10
) (
  input  logic [KEY_BITS-1:0]   key,
  output logic [2*SET_BITS-1:0] hashes    // {table b set, table a set}
);

  // CRC-32, polynomial 04C11DB7, preset to ones, key shifted in from its top bit.
  // Table a takes the low CRC bits and table b the bits from 16 up.
  function automatic logic [2*SET_BITS-1:0] crc_hashes(input logic [KEY_BITS-1:0] value);
    logic [31:0] crc;
    crc = '1;
    for (int index = KEY_BITS - 1; index >= 0; index--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ value[index]) ? 32'h04C1_1DB7 : 32'h0);
    return {crc[16 +: SET_BITS], crc[0 +: SET_BITS]};
  endfunction

  // The CRC is linear in the key, so each hash bit is a constant plus the
  // parity of a fixed subset of key bits. Written that way it maps to a
  // balanced XOR tree, where the shift loop above maps to a long chain.
  function automatic logic [2*SET_BITS*KEY_BITS-1:0] hash_masks();
    logic [2*SET_BITS*KEY_BITS-1:0] masks;
    logic [2*SET_BITS-1:0]          column;
    masks = '0;
    for (int index = 0; index < KEY_BITS; index++) begin
      column = crc_hashes(KEY_BITS'(1) << index) ^ crc_hashes('0);
      for (int bit_index = 0; bit_index < 2*SET_BITS; bit_index++)
        masks[bit_index*KEY_BITS + index] = column[bit_index];
    end
    return masks;
  endfunction

  localparam logic [2*SET_BITS-1:0]          HASH_PRESET = crc_hashes('0);
  localparam logic [2*SET_BITS*KEY_BITS-1:0] HASH_MASKS  = hash_masks();

  always_comb begin
    for (int bit_index = 0; bit_index < 2*SET_BITS; bit_index++)
      hashes[bit_index] = HASH_PRESET[bit_index] ^ (^(key & HASH_MASKS[bit_index*KEY_BITS +: KEY_BITS]));
  end

endmodule
