// Snapshot loader that frames input packets and writes their beats into the filling set.
module stap_loader
  import stap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Input port, taken when accept is high
  input  logic        accept,
  input  logic [63:0] s_data,
  input  logic        s_last,
  input  logic        commit_level,

  // Filling set from the sequencer
  input  logic        fill_valid,
  input  logic        fill_set,
  input  logic [2:0]  fill_count,       // closed problems in the filling set
  input  logic        other_serving,

  // Problem start and close
  input  logic        start_bank,
  output logic        start,
  output logic        start_commit,     // commit request seen when the first beat was taken
  output logic        close,
  output logic        close_bad,
  output logic [1:0]  close_slot,
  output logic        close_bank,

  // Snapshot memory write
  output logic        wr_valid,
  output logic        wr_set,
  output logic [1:0]  wr_sram,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,

  // Wake logic
  output logic        busy,
  output logic        accept_ok         // the next beat can be taken
);

  // INPUT REGISTER
  // A first beat that finds no free slot waits here, and the lookahead below keeps a second beat out.
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_commit;
  logic        stall;
  logic        advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (accept || advance) begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= s_data;
      in_last <= s_last;
      in_commit <= commit_level;
    end
  end

  // FRAMING
  logic       in_packet;
  logic       discard;
  logic [7:0] beat_count;
  logic       beat_final;                // beat_count is the last beat
  logic       packet_set;
  logic [1:0] packet_slot;
  logic       packet_bank;
  logic       data_beat;
  logic [7:0] beat;
  logic       final_beat;
  logic       discard_begin;
  logic       discard_end;
  logic       current_set;
  logic [1:0] current_slot;

  assign stall = in_valid && !in_packet && !discard && !fill_valid;
  assign advance = in_valid && !stall;
  assign start = advance && !in_packet && !discard;
  assign data_beat = advance && !discard;
  assign beat = start ? 8'd0 : beat_count;
  assign final_beat = !start && beat_final;
  assign close = data_beat && (in_last || final_beat);
  assign close_bad = close && (in_last != final_beat);
  assign discard_begin = data_beat && final_beat && !in_last;
  assign discard_end = advance && discard && in_last;
  assign start_commit = in_commit;

  assign current_set = start ? fill_set : packet_set;
  assign current_slot = start ? fill_count[1:0] : packet_slot;
  assign close_slot = current_slot;
  assign close_bank = start ? start_bank : packet_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (start || close) begin
      in_packet <= !close;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (discard_begin || discard_end) begin
      discard <= discard_begin;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      beat_count <= beat + 8'd1;
      beat_final <= beat == 8'(BEATS - 2);
    end
    if (start) begin
      packet_set <= fill_set;
      packet_slot <= fill_count[1:0];
      packet_bank <= start_bank;
    end
  end

  // SNAPSHOT WRITE
  // Beat k of a snapshot goes to SRAM k of the set, at slot * 64 + range cell.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (data_beat || wr_valid) begin
      wr_valid <= data_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      wr_set <= current_set;
      wr_sram <= beat[1:0];
      wr_addr <= {current_slot, beat[7:2]};
      wr_data <= in_data;
    end
  end

  // LOOKAHEAD FOR READY
  // A slot is free after this cycle unless the fourth problem closes while the other set still serves.
  logic packet_next;
  logic discard_next;
  logic slot_next;

  assign packet_next = (start || in_packet) && !close;
  assign discard_next = discard_begin || (discard && !discard_end);
  assign slot_next = fill_valid && !(close && fill_count == 3'(SLOTS - 1) && other_serving);
  assign accept_ok = packet_next || discard_next || slot_next;
  assign busy = in_valid || in_packet || discard;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && stall));
    end
  end

endmodule
