// =============================================================================
// cie_pixel_writer.sv    Pixel input, row counters and row start rules
// =============================================================================

module cie_pixel_writer #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         bist_running,
  input  logic [127:0] s_axis_pix_tdata,
  input  logic         s_axis_pix_tvalid,
  input  logic         s_axis_pix_tlast,
  input  logic         s_axis_pix_tuser,
  output logic         s_axis_pix_tready,
  input  logic [15:0]  pace_limit,
  input  logic [15:0]  guard_limit,
  output logic [15:0]  rows_ended,
  output logic         row_ending,
  output logic         row_idle,
  output logic         row_closing,
  output logic [15:0]  rows_complete,
  output logic         row_started,
  output logic         write_enable,
  output logic [1:0]   write_slot,
  output logic [7:0]   write_addr,
  output logic [63:0]  write_even,
  output logic [63:0]  write_odd,
  output logic         event_framing
);

  logic         accept;
  logic [7:0]   column;
  logic [7:0]   column_next;
  logic         row_end;
  logic [15:0]  front_row;
  logic [15:0]  pace_room;
  logic [15:0]  guard_room;
  logic         pace_same;
  logic         pace_next;
  logic         guard_same;
  logic         guard_next;
  logic         start_allowed;
  logic         ready_next;
  logic         end_armed;
  logic         ready_clear;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_user;
  logic [7:0]   beat_column;
  logic [1:0]   beat_slot;

  // ---------------------------------------------------------------------------
  // Row position
  // ---------------------------------------------------------------------------

  assign accept      = s_axis_pix_tvalid & s_axis_pix_tready;
  assign row_end     = s_axis_pix_tvalid & end_armed;
  assign column_next = accept ? column + 8'd1 : column;

  always_ff @(posedge clk) begin
    if (rst) begin
      column    <= 8'd0;
      front_row <= 16'd0;
    end else begin
      column <= column_next;
      if (row_end) begin
        front_row <= front_row + 16'd1;
      end
    end
  end

  // The record throttle counts a row from the edge that takes its last beat.
  assign rows_ended = front_row;
  assign row_ending = row_end;

  // Row start state for the issue stage
  assign row_idle    = column == 8'd0;
  assign row_closing = column[7:1] == 7'h7F;

  // For the issue stage a row counts as complete one clock after its last
  // beat is taken, when that beat moves to the write register. Its bank write
  // follows one clock later still, and a cluster that sees the new count
  // reads two clocks after.
  always_ff @(posedge clk) begin
    if (rst) begin
      rows_complete <= 16'd0;
      row_started   <= 1'b0;
    end else begin
      rows_complete <= front_row;
      row_started   <= accept | (row_started & (rows_complete == front_row));
    end
  end

  // ---------------------------------------------------------------------------
  // Start rules
  // ---------------------------------------------------------------------------

  // Rows compare modulo 2^16, so each limit is held against the front row as
  // a signed distance, for the front row now and for the one after it.
  assign pace_room  = pace_limit - front_row;
  assign guard_room = guard_limit - front_row;
  assign pace_same  = ~pace_room[15];
  assign pace_next  = ~pace_room[15] & (pace_room != 16'd0);
  assign guard_same = ~guard_room[15];
  assign guard_next = ~guard_room[15] & (guard_room != 16'd0);

  assign start_allowed = row_end ? (pace_next & guard_next) : (pace_same & guard_same);
  assign ready_next    = ~bist_running & ((column_next != 8'd0) | start_allowed);

  cie_reset_stage u_ready_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clear       (ready_clear)
  );

  // end_armed is the ready of a row's last beat, so that the row end, which
  // the record throttle also takes, is one gate from tvalid.
  always_ff @(posedge clk) begin
    if (rst || ready_clear) begin
      s_axis_pix_tready <= 1'b0;
      end_armed         <= 1'b0;
    end else begin
      s_axis_pix_tready <= ready_next;
      end_armed         <= ready_next & (column_next == 8'd255);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data   <= s_axis_pix_tdata;
      beat_last   <= s_axis_pix_tlast;
      beat_user   <= s_axis_pix_tuser;
      beat_column <= column;
      beat_slot   <= front_row[1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------

  // The extra register puts each bank write two clocks after its beat is
  // taken, so that row_started is seen by the issue stage before the first
  // write of a row can meet a read of the row it replaces.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable  <= 1'b0;
      event_framing <= 1'b0;
    end else begin
      write_enable  <= beat_valid;
      event_framing <= beat_valid & ((beat_last != (beat_column == 8'd255)) | (beat_user & (beat_column != 8'd0)));
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      write_slot <= beat_slot;
      write_addr <= beat_column;
      write_even <= beat_data[63:0];
      write_odd  <= beat_data[127:64];
    end
  end

endmodule
