// Pixel input and mark checks
module tld_pix_in
  import tld_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic [29:0] pix_data,
  input  logic        pix_stream,
  input  logic        pix_sol,
  input  logic        pix_eol,
  input  logic        pix_sof,
  input  logic        pix_eof,

  input  logic [1:0]  update_begun,

  output raw_pixel_t  pixel_out,
  output logic [1:0]  mark_error,
  output logic [1:0]  frame_drop,
  output logic [1:0]  frame_open
);

  localparam int GapCycles = 16;
  localparam logic [3:0] WaitMax = 4'd15;

  // pin registers
  logic        pin_valid;
  logic [29:0] pin_data;
  logic        pin_stream;
  logic        pin_sol;
  logic        pin_eol;
  logic        pin_sof;
  logic        pin_eof;

  always_ff @(posedge clk) begin
    pin_valid  <= pix_valid;
    pin_data   <= pix_data;
    pin_stream <= pix_stream;
    pin_sol    <= pix_sol;
    pin_eol    <= pix_eol;
    pin_sof    <= pix_sof;
    pin_eof    <= pix_eof;
  end

  // Delay the pins by the depth of the reset release, without reset, so that a pixel in the
  // first cycle after rst_n rises reaches the checks just as they leave reset.
  localparam int ReleaseDepth = 2;

  logic [35:0] pin_word;
  logic [35:0] release_delay [ReleaseDepth];

  assign pin_word = {pin_valid, pin_data, pin_stream, pin_sol, pin_eol, pin_sof, pin_eof};

  always_ff @(posedge clk) begin
    release_delay[0] <= pin_word;
    for (int stage = 1; stage < ReleaseDepth; stage++) begin
      release_delay[stage] <= release_delay[stage-1];
    end
  end

  // pixel at the checks
  logic        check_valid;
  logic [29:0] check_data;
  logic        check_stream;
  logic        check_sol;
  logic        check_eol;
  logic        check_sof;
  logic        check_eof;

  assign {check_valid, check_data, check_stream, check_sol, check_eol, check_sof, check_eof} =
    release_delay[ReleaseDepth-1];

  // per-stream line state
  logic [1:0]  line_open;
  logic [11:0] column [2];
  logic [11:0] row [2];
  logic [1:0]  column_full;
  logic [1:0]  column_short;
  logic [1:0]  row_full;
  logic [4:0]  gap_count;
  logic [3:0]  waiting [2];

  // select the state of the pixel's stream
  logic        stream;
  logic        this_line_open;
  logic        this_frame_open;
  logic        other_line_open;
  logic [11:0] this_column;
  logic [11:0] this_row;
  logic        this_waiting_full;

  assign stream            = check_stream;
  assign this_line_open    = line_open[stream];
  assign this_frame_open   = frame_open[stream];
  assign other_line_open   = line_open[~stream];
  assign this_column       = column[stream];
  assign this_row          = row[stream];
  assign this_waiting_full = waiting[stream] == WaitMax;

  // classify the marks; sof implies sol and eof implies eol
  logic line_start;
  logic line_end;
  logic frame_start;
  logic start_taken;

  assign line_start  = check_sol | check_sof;
  assign line_end    = check_eol | check_eof;
  assign frame_start = check_sof;
  assign start_taken = line_start & (frame_start | this_frame_open);

  // check the marks
  logic error_nested;
  logic error_long;
  logic error_short;
  logic error_gap;
  logic error_no_frame;
  logic error_tall;
  logic error;

  assign error_nested   = line_start & this_line_open;
  assign error_long     = ~line_start & this_line_open & column_full[stream];
  assign error_short    = line_end & ((~line_start & this_line_open & column_short[stream]) | (start_taken & ~this_line_open));
  assign error_gap      = start_taken & ~this_line_open & (~gap_count[4] | other_line_open);
  assign error_no_frame = check_eof & ~this_frame_open & ~frame_start;
  assign error_tall     = start_taken & ~frame_start & ~this_line_open & row_full[stream];
  assign error          = check_valid & (error_nested | error_long | error_short | error_gap | error_no_frame | error_tall);

  // decide what the pixel does
  logic       abort;
  logic       take_inside;
  logic       start_valid;
  logic       refuse;
  logic       take_start;
  logic       take;
  logic       ends_line;
  logic [1:0] frame_begun;

  assign abort       = error & this_frame_open;
  assign take_inside = check_valid & ~error & this_line_open;
  assign start_valid = check_valid & ~error & ~this_line_open & start_taken;
  assign refuse      = start_valid & frame_start & this_waiting_full;
  assign take_start  = start_valid & ~refuse;
  assign take        = take_inside | take_start;
  assign ends_line   = take_inside & line_end;

  assign frame_begun[0] = take_start & frame_start & ~stream;
  assign frame_begun[1] = take_start & frame_start & stream;

  // update the stream state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open    <= '0;
      frame_open   <= '0;
      column[0]    <= '0;
      column[1]    <= '0;
      row[0]       <= '0;
      row[1]       <= '0;
      column_full  <= '0;
      column_short <= '0;
      row_full     <= '0;
    end else begin
      if (abort) begin
        line_open[stream]  <= 1'b0;
        frame_open[stream] <= 1'b0;
      end

      // end the open frame at a refused frame start
      if (refuse) begin
        frame_open[stream] <= 1'b0;
      end

      if (take_start) begin
        line_open[stream]    <= 1'b1;
        frame_open[stream]   <= 1'b1;
        column[stream]       <= 12'd1;
        column_full[stream]  <= 1'b0;
        column_short[stream] <= 1'b1;
      end

      if (take_start && frame_start) begin
        row[stream]      <= '0;
        row_full[stream] <= 1'b0;
      end

      if (take_inside) begin
        column[stream]       <= this_column + 12'd1;
        column_full[stream]  <= this_column == 12'(LineMax - 1);
        column_short[stream] <= this_column < 12'd62;
      end

      if (ends_line) begin
        line_open[stream] <= 1'b0;
        row[stream]       <= this_row + 12'd1;
        row_full[stream]  <= this_row == 12'(FrameMax - 1);
      end

      if (ends_line && check_eof) begin
        frame_open[stream] <= 1'b0;
      end
    end
  end

  // Count the frames of each stream from their pix_sof until the tracker takes their frame end.
  // A count of 15 refuses the next frame, so that no two frames in flight share a 4-bit frame
  // number. The count is registered and a frame end taken in the same cycle frees no place.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting[0] <= '0;
      waiting[1] <= '0;
    end else begin
      waiting[0] <= waiting[0] + 4'(frame_begun[0]) - 4'(update_begun[0]);
      waiting[1] <= waiting[1] + 4'(frame_begun[1]) - 4'(update_begun[1]);
    end
  end

  // count idle cycles since the last line end or abort
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_count <= 5'(GapCycles);
    end else if ((check_valid && line_end) || abort) begin
      gap_count <= '0;
    end else if (!gap_count[4]) begin
      gap_count <= gap_count + 5'd1;
    end
  end

  // drive the clean stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_out.valid <= 1'b0;
      pixel_out.sol   <= 1'b0;
      pixel_out.eol   <= 1'b0;
      pixel_out.sof   <= 1'b0;
      pixel_out.eof   <= 1'b0;
      pixel_out.abort <= 1'b0;
      mark_error      <= '0;
      frame_drop      <= '0;
    end else begin
      pixel_out.valid <= take;
      pixel_out.sol   <= take_start;
      pixel_out.eol   <= ends_line | (abort & this_line_open);
      pixel_out.sof   <= take_start & frame_start;
      pixel_out.eof   <= ends_line & check_eof;
      pixel_out.abort <= abort | (refuse & this_frame_open);
      mark_error[0]   <= error & ~stream;
      mark_error[1]   <= error & stream;
      frame_drop[0]   <= refuse & ~stream;
      frame_drop[1]   <= refuse & stream;
    end
  end

  always_ff @(posedge clk) begin
    pixel_out.stream <= stream;
    pixel_out.x      <= take_start ? 12'd0 : this_column;
    pixel_out.y      <= (take_start && frame_start) ? 12'd0 : this_row;
    pixel_out.red    <= check_data[29:20];
    pixel_out.green  <= check_data[19:10];
    pixel_out.blue   <= check_data[9:0];
  end

  // check that lines never interleave and that the wait counts stay in range
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(line_open[0] && line_open[1]));
      for (int s = 0; s < 2; s++) begin
        assert (!(frame_begun[s] && waiting[s] == WaitMax && !update_begun[s]))
          else $error("pix_in: more than 15 frames wait for the tracker");
        assert (!(update_begun[s] && waiting[s] == 4'd0))
          else $error("pix_in: frame end taken with no frame waiting");
      end
    end
  end

endmodule
