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
  // A beat is taken only when the lookahead below has found room for it, so every beat leaves
  // this register on the edge after the one that took it. A problem start therefore follows the
  // edge that took its first beat by one cycle.
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_commit;
  logic        advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (accept || in_valid) begin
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

  assign advance = in_valid;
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
  // The ready registered on this edge lets a beat in on the next one, and that beat is framed
  // after the beat in the input register (framed now) and the beat that the port takes on this
  // edge (framed on the next). The next beat has room when, after both, a packet or a drop is
  // in progress, or a slot is free. A slot is free after a close unless that close is the
  // fourth of the filling set while the other set still serves. Sealing on a quiet input never
  // takes the last free set, and a release only frees one.
  logic packet_next;                     // after the beat in the input register
  logic discard_next;
  logic slot_next;
  logic final_next;                      // the port's beat is the last of its packet
  logic fourth_next;                     // a close of the port's beat fills the set
  logic port_close;
  logic port_discard_begin;
  logic port_discard_end;
  logic packet_after;                    // after the port's beat too
  logic discard_after;
  logic slot_after;

  assign packet_next = (start || in_packet) && !close;
  assign discard_next = discard_begin || (discard && !discard_end);
  assign slot_next = fill_valid && !(close && fill_count == 3'(SLOTS - 1) && other_serving);

  assign final_next = data_beat ? beat == 8'(BEATS - 2) : beat_final;
  assign fourth_next = close ? fill_count == 3'(SLOTS - 2) : fill_count == 3'(SLOTS - 1);
  assign port_close = accept && !discard_next && (s_last || (packet_next && final_next));
  assign port_discard_begin = accept && packet_next && final_next && !s_last;
  assign port_discard_end = accept && discard_next && s_last;

  assign packet_after = (packet_next || (accept && !discard_next)) && !port_close;
  assign discard_after = port_discard_begin || (discard_next && !port_discard_end);
  assign slot_after = slot_next && !(port_close && fourth_next && other_serving);
  assign accept_ok = packet_after || discard_after || slot_after;
  assign busy = in_valid || in_packet || discard;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && !fill_valid));
    end
  end

endmodule
