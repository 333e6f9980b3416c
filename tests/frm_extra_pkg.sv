// Line streams and ring packets shared by the two extra benches (tests/frm_top_extra_tb.sv and
// tests/frm_lane_extra_tb.sv). FUNC800 only: 4 rows of 3,824 bytes, FAS in bytes 0 to 5, MFAS in
// byte 6, and the frame-synchronous scrambler from byte 7.
`timescale 1ns/1ps

package frm_extra_pkg;

  localparam int SLICES = 8;
  localparam int LANES = 4;
  localparam int ROW_BYTES = 3824;
  localparam int FRAME_BYTES = 4 * ROW_BYTES;
  localparam int FRAME_WORDS = 956;
  localparam real FRAME_NS = 1162.6;

  // SCRAMBLER KEYSTREAM
  logic [7:0] keystream [FRAME_BYTES];

  function automatic void build_keystream();
    logic [15:0] state;
    logic [7:0] value;
    state = 16'hFFFF;
    for (int i = 0; i < FRAME_BYTES; i++) begin
      value = '0;
      for (int b = 0; b < 8; b++) begin
        value = {value[6:0], state[15]};
        state = {state[14:0], state[15] ^ state[11] ^ state[2] ^ state[0]};
      end
      keystream[i] = value;
    end
  endfunction

  // FRAME CONTENT
  // fas_bad[s] corrupts all six FAS bytes of every frame of slice s while it is set.
  bit fas_bad [SLICES];

  function automatic logic [7:0] payload_byte(int slice, int mfas, int pos);
    logic [31:0] x;
    x = 32'(pos) * 32'h9E3779B1 + 32'(mfas) * 32'h85EBCA77 + 32'(slice) * 32'hC2B2AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function automatic logic [7:0] line_byte(int slice, int mfas, int pos);
    logic [7:0] plain;
    if (pos < 6)
      plain = ((pos < 3) ? 8'hF6 : 8'h28) ^ (fas_bad[slice] ? 8'h5A : 8'h00);
    else if (pos == 6)
      plain = 8'(mfas);
    else
      plain = payload_byte(slice, mfas, pos);
    if (pos >= 7)
      plain ^= keystream[pos - 7];
    return plain;
  endfunction

  // LINE STREAMS
  // A slice's first frame start comes after lead bytes, so a larger lead starts later.
  int      gen_mfas [SLICES];
  int      gen_pos [SLICES];
  int      fas_count [SLICES];
  int      fas_mfas [SLICES];
  realtime fas_time [SLICES];
  int      fas_position [SLICES];              // 16 x word index since line_fs + byte offset

  function automatic void start_slice(int slice, int first_mfas, int lead_bytes);
    gen_mfas[slice] = (first_mfas - 1) & 255;
    gen_pos[slice] = FRAME_BYTES - lead_bytes;
    fas_count[slice] = 0;
    fas_mfas[slice] = -1;
    fas_time[slice] = 0.0;
    fas_position[slice] = -1;
  endfunction

  function automatic logic [127:0] next_word(int slice, int index_since_fs);
    logic [127:0] word;
    for (int j = 0; j < 16; j++) begin
      if (gen_pos[slice] == 0) begin
        fas_count[slice]++;
        fas_mfas[slice] = gen_mfas[slice];
        fas_time[slice] = $realtime;
        fas_position[slice] = 16 * index_since_fs + j;
      end
      word[8*j +: 8] = line_byte(slice, gen_mfas[slice], gen_pos[slice]);
      gen_pos[slice]++;
      if (gen_pos[slice] == FRAME_BYTES) begin
        gen_pos[slice] = 0;
        gen_mfas[slice] = (gen_mfas[slice] + 1) & 255;
      end
    end
    return word;
  endfunction

  // MFAS of slice s on the line at a moment since its last frame start but one
  function automatic int mfas_at(int slice, realtime moment);
    return (fas_time[slice] <= moment) ? fas_mfas[slice] : ((fas_mfas[slice] - 1) & 255);
  endfunction

  // CADENCE
  // Nominal rate: the words of one frame in one frame period of the line clock, at most 3
  // valid words in any 4 cycles and at most 3 idle cycles in a row.
  real      cadence_acc [LANES];
  bit [2:0] cadence_hist [LANES];
  int       cadence_idle [LANES];

  function automatic void start_cadence(int lane);
    cadence_acc[lane] = 0.25 * lane;
    cadence_hist[lane] = '0;
    cadence_idle[lane] = 0;
  endfunction

  function automatic bit cadence_next(int lane, real ratio);
    bit valid;
    cadence_acc[lane] += ratio;
    valid = cadence_acc[lane] >= 1.0;
    if (cadence_hist[lane] == 3'b111)
      valid = 1'b0;
    if (cadence_idle[lane] >= 3)
      valid = 1'b1;
    if (valid)
      cadence_acc[lane] -= 1.0;
    cadence_hist[lane] = {cadence_hist[lane][1:0], valid};
    cadence_idle[lane] = valid ? 0 : cadence_idle[lane] + 1;
    return valid;
  endfunction

  // RING PACKETS
  // Byte 0: write, done, hop (3 bits), address (3 bits). Byte 1: error in bit 7. Bytes 2 to 4:
  // data, low byte first. A node that executes a packet sets done; a read returns its data.
  function automatic logic [7:0] ring_byte(bit write, int hop, int address, int data, int index);
    case (index)
      0: return {write, 1'b0, 3'(hop), 3'(address)};
      1: return 8'h00;
      2: return 8'(data);
      3: return 8'(data >> 8);
      default: return 8'(data >> 16);
    endcase
  endfunction

endpackage
