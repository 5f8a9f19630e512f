// Luma strip writer
module tld_strip
  import tld_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // chroma and sol are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  pixel_t       pixel_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         read_req,
  input  logic         read_stream,
  input  logic [4:0]   read_slot,
  input  logic [4:0]   read_word,
  output logic         read_grant,
  output logic [255:0] read_data,
  output strip_state_t state [2]
);

  localparam int QueueDepth = 4;

  // word job from the line to the bank engine
  typedef struct packed {
    logic         stream;
    logic         start_frame;
    logic         discard;
    logic         has_data;
    logic         fresh;
    logic [5:0]   word;
    logic [191:0] data;
    logic         width;
    logic [9:0]   last_col;
    logic         pad;
    logic [5:0]   pad_start;
    logic [5:0]   pad_end;
    logic         flush;
    logic [5:0]   flush_end;
    logic         frame_end;
  } job_t;

  typedef enum logic [3:0] {
    Idle,
    DataRead,
    DataWait,
    DataSum,
    DataWrite,
    Pad,
    FlushReadLow,
    FlushReadHigh,
    FlushTakeLow,
    FlushTakeHigh,
    FlushWrite
  } engine_state_t;

  // register the pixel
  logic        pixel_valid;
  logic        pixel_sof;
  logic        pixel_eol;
  logic        pixel_eof;
  logic        pixel_abort;
  logic        pixel_stream;
  logic [11:0] pixel_x;
  logic [11:0] pixel_y;
  logic [9:0]  pixel_luma;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_sof   <= 1'b0;
      pixel_eol   <= 1'b0;
      pixel_eof   <= 1'b0;
      pixel_abort <= 1'b0;
    end else begin
      pixel_valid <= pixel_in.valid;
      pixel_sof   <= pixel_in.sof;
      pixel_eol   <= pixel_in.eol;
      pixel_eof   <= pixel_in.eof;
      pixel_abort <= pixel_in.abort;
    end
  end

  always_ff @(posedge clk) begin
    pixel_stream <= pixel_in.stream;
    pixel_x      <= pixel_in.x;
    pixel_y      <= pixel_in.y;
    pixel_luma   <= pixel_in.luma;
  end

  // sum the columns of the open line
  logic [11:0]  column_sum;
  logic [11:0]  column_next;
  logic [191:0] word_columns;
  logic         column_done;
  logic         word_done;

  assign column_next = (pixel_x[1:0] == 2'd0) ? {2'b00, pixel_luma} : column_sum + {2'b00, pixel_luma};
  assign column_done = pixel_valid && ((pixel_x[1:0] == 2'd3) || pixel_eol);
  assign word_done   = column_done && ((pixel_x[5:2] == 4'd15) || pixel_eol);

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      column_sum <= column_next;
    end
    // Write each slot through a constant select. A variable select here is written out by
    // synthesis as a shift with a negative offset, which Verilator reads wrongly.
    for (int slot = 0; slot < 16; slot++) begin
      if (column_done && (pixel_x[5:2] == 4'(slot))) begin
        word_columns[12*slot +: 12] <= column_next;
      end
    end
  end

  // note the word and frame marks
  logic        mark_word;
  logic        mark_start;
  logic        mark_discard;
  logic        mark_stream;
  logic [9:0]  mark_column;
  logic [11:0] mark_y;
  logic        mark_eol;
  logic        mark_eof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_word    <= 1'b0;
      mark_start   <= 1'b0;
      mark_discard <= 1'b0;
    end else begin
      mark_word    <= word_done;
      mark_start   <= pixel_valid && pixel_sof;
      mark_discard <= pixel_abort && !pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    mark_stream <= pixel_stream;
    mark_column <= pixel_x[11:2];
    mark_y      <= pixel_y;
    mark_eol    <= pixel_eol;
    mark_eof    <= pixel_eof;
  end

  // clear the columns the line did not reach
  logic [191:0] word_data;
  logic [5:0]   frame_words [2];
  logic [5:0]   word_index;
  logic         first_line;
  logic         word_kept;
  logic         line_end;

  assign word_index = mark_column[9:4];
  assign first_line = (mark_y == 12'd0);
  assign word_kept  = first_line || (word_index < frame_words[mark_stream]);
  assign line_end   = mark_word && mark_eol;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      word_data[12*lane +: 12] = (lane <= int'(mark_column[3:0])) ? word_columns[12*lane +: 12] : 12'd0;
    end
  end

  // keep the width of each frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_words[0] <= 6'd0;
      frame_words[1] <= 6'd0;
    end else if (line_end && first_line) begin
      frame_words[mark_stream] <= word_index + 6'd1;
    end
  end

  // form the job of this cycle
  job_t job_in;
  logic job_push;

  always_comb begin
    job_in.stream      = mark_stream;
    job_in.start_frame = mark_start;
    job_in.discard     = mark_discard;
    job_in.has_data    = mark_word && word_kept;
    job_in.fresh       = (mark_y[1:0] == 2'd0);
    job_in.word        = word_index;
    job_in.data        = word_data;
    job_in.width       = line_end && first_line;
    job_in.last_col    = mark_column;
    job_in.pad         = line_end && !first_line && (mark_y[1:0] == 2'd0) && (word_index + 6'd1 < frame_words[mark_stream]);
    job_in.pad_start   = word_index + 6'd1;
    job_in.pad_end     = frame_words[mark_stream];
    job_in.flush       = line_end && ((mark_y[1:0] == 2'd3) || mark_eof);
    job_in.flush_end   = first_line ? word_index + 6'd1 : frame_words[mark_stream];
    job_in.frame_end   = mark_eof;
    job_push           = job_in.start_frame || job_in.discard || job_in.has_data || job_in.pad || job_in.flush || job_in.width;
  end

  // queue the jobs
  job_t       job_queue [QueueDepth];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       job_pop;
  job_t       job;

  assign job = job_queue[queue_read];

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_queue[queue_write] <= job_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (job_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (job_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b00, job_push} - {2'b00, job_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(job_push && !job_pop && queue_count == 3'(QueueDepth)))
        else $error("strip job queue overflow");
    end
  end

  // run the bank engine
  engine_state_t engine_state;
  // the engine keeps the whole job, though the marks are used at the pop
  /* verilator lint_off UNUSEDSIGNAL */
  job_t          work;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]    pad_index;
  logic [4:0]    flush_index;
  logic [9:0]    slot_base;
  logic [255:0]  write_word;
  logic [255:0]  partial_rdata;

  logic [11:0] rows_done [2];
  logic        writing [2];
  logic [3:0]  frame [2];
  logic [11:0] base_row [2];
  logic        width_known [2];
  logic [9:0]  last_col [2];
  logic        ended [2];
  logic [11:0] prev_base_row [2];
  logic        prev_width_known [2];
  logic [9:0]  prev_last_col [2];

  assign job_pop = (engine_state == Idle) && (queue_count != 3'd0);

  logic [5:0] flush_low_word;
  logic [5:0] flush_high_word;
  logic       flush_high_used;
  logic       flush_last;

  assign flush_low_word  = {flush_index, 1'b0};
  assign flush_high_word = {flush_index, 1'b1};
  assign flush_high_used = flush_high_word < work.flush_end;
  assign flush_last      = (flush_high_word + 6'd1) >= work.flush_end;

  // choose the step after data and pad
  engine_state_t after_data;
  engine_state_t after_pad;

  always_comb begin
    if (work.pad) begin
      after_data = Pad;
    end else if (work.flush) begin
      after_data = FlushReadLow;
    end else begin
      after_data = Idle;
    end
    if (work.flush) begin
      after_pad = FlushReadLow;
    end else begin
      after_pad = Idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= Idle;
      for (int s = 0; s < 2; s++) begin
        rows_done[s]        <= 12'd0;
        writing[s]          <= 1'b0;
        frame[s]            <= 4'hf;
        base_row[s]         <= 12'd0;
        width_known[s]      <= 1'b0;
        last_col[s]         <= 10'd0;
        ended[s]            <= 1'b1;
        prev_base_row[s]    <= 12'd0;
        prev_width_known[s] <= 1'b0;
        prev_last_col[s]    <= 10'd0;
      end
    end else begin
      case (engine_state)
        Idle: begin
          if (job_pop) begin
            if (job.start_frame) begin
              frame[job.stream]            <= frame[job.stream] + 4'd1;
              base_row[job.stream]         <= rows_done[job.stream];
              width_known[job.stream]      <= 1'b0;
              ended[job.stream]            <= 1'b0;
              prev_base_row[job.stream]    <= base_row[job.stream];
              prev_width_known[job.stream] <= width_known[job.stream];
              prev_last_col[job.stream]    <= last_col[job.stream];
            end
            if (job.discard) begin
              ended[job.stream] <= 1'b1;
            end
            if (job.width) begin
              width_known[job.stream] <= 1'b1;
              last_col[job.stream]    <= job.last_col;
            end
            if (job.has_data) begin
              engine_state <= job.fresh ? DataWrite : DataRead;
            end else if (job.pad) begin
              engine_state <= Pad;
            end else if (job.flush) begin
              engine_state <= FlushReadLow;
            end
          end
        end
        DataRead: begin
          engine_state <= DataWait;
        end
        DataWait: begin
          engine_state <= DataSum;
        end
        DataSum: begin
          engine_state <= DataWrite;
        end
        DataWrite: begin
          engine_state <= after_data;
        end
        Pad: begin
          if (pad_index + 6'd1 >= work.pad_end) begin
            engine_state <= after_pad;
          end
        end
        FlushReadLow: begin
          writing[work.stream] <= 1'b1;
          engine_state         <= FlushReadHigh;
        end
        FlushReadHigh: begin
          engine_state <= FlushTakeLow;
        end
        FlushTakeLow: begin
          engine_state <= FlushTakeHigh;
        end
        FlushTakeHigh: begin
          engine_state <= FlushWrite;
        end
        FlushWrite: begin
          if (flush_last) begin
            engine_state         <= Idle;
            writing[work.stream] <= 1'b0;
            rows_done[work.stream] <= rows_done[work.stream] + 12'd1;
            if (work.frame_end) begin
              ended[work.stream] <= 1'b1;
            end
          end else begin
            engine_state <= FlushReadLow;
          end
        end
        default: begin
          engine_state <= Idle;
        end
      endcase
    end
  end

  // form the engine's write word
  always_ff @(posedge clk) begin
    if (job_pop) begin
      work        <= job;
      pad_index   <= job.pad_start;
      flush_index <= 5'd0;
      slot_base   <= ({5'd0, rows_done[job.stream][4:0]} << 5) - ({5'd0, rows_done[job.stream][4:0]} << 1);
      for (int lane = 0; lane < 16; lane++) begin
        write_word[16*lane +: 16] <= {4'd0, job.data[12*lane +: 12]};
      end
    end
    if (engine_state == DataSum) begin
      for (int lane = 0; lane < 16; lane++) begin
        write_word[16*lane +: 16] <= partial_rdata[16*lane +: 16] + {4'd0, work.data[12*lane +: 12]};
      end
    end
    if (engine_state == DataWrite || engine_state == Pad) begin
      write_word <= '0;
    end
    if (engine_state == Pad) begin
      pad_index <= pad_index + 6'd1;
    end
    if (engine_state == FlushTakeLow) begin
      for (int lane = 0; lane < 16; lane++) begin
        write_word[8*lane +: 8] <= partial_rdata[16*lane+6 +: 8];
      end
    end
    if (engine_state == FlushTakeHigh) begin
      for (int lane = 0; lane < 16; lane++) begin
        write_word[128+8*lane +: 8] <= flush_high_used ? partial_rdata[16*lane+6 +: 8] : 8'd0;
      end
    end
    if (engine_state == FlushWrite) begin
      flush_index <= flush_index + 5'd1;
    end
  end

  // decode the engine access
  logic       engine_ce;
  logic       engine_we;
  logic [9:0] engine_address;

  always_comb begin
    engine_ce      = 1'b0;
    engine_we      = 1'b0;
    engine_address = 10'd960 + {4'd0, work.word};
    case (engine_state)
      DataRead: begin
        engine_ce = 1'b1;
      end
      DataWrite: begin
        engine_ce = 1'b1;
        engine_we = 1'b1;
      end
      Pad: begin
        engine_ce      = 1'b1;
        engine_we      = 1'b1;
        engine_address = 10'd960 + {4'd0, pad_index};
      end
      FlushReadLow: begin
        engine_ce      = 1'b1;
        engine_address = 10'd960 + {4'd0, flush_low_word};
      end
      FlushReadHigh: begin
        engine_ce      = flush_high_used;
        engine_address = 10'd960 + {4'd0, flush_high_word};
      end
      FlushWrite: begin
        engine_ce      = 1'b1;
        engine_we      = 1'b1;
        engine_address = slot_base + {5'd0, flush_index};
      end
      default: begin
        engine_ce = 1'b0;
      end
    endcase
  end

  // grant the verifier a free bank
  logic [9:0] read_address;
  logic       read_conflict;

  assign read_address  = ({5'd0, read_slot} << 5) - ({5'd0, read_slot} << 1) + {5'd0, read_word};
  assign read_conflict = engine_ce && (work.stream == read_stream) && (engine_address[9:8] == read_address[9:8]);
  assign read_grant    = read_req && !read_conflict;

  // place four strip banks per stream
  logic [255:0] bank_rdata [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       engine_here;
    logic       read_here;
    logic       bank_ce;
    logic [7:0] bank_address;

    assign engine_here  = engine_ce && (work.stream == bank[2]) && (engine_address[9:8] == bank[1:0]);
    assign read_here    = read_grant && (read_stream == bank[2]) && (read_address[9:8] == bank[1:0]);
    assign bank_ce      = engine_here || read_here;
    assign bank_address = engine_here ? engine_address[7:0] : read_address[7:0];

    tld_sram_256x256 u_bank (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (engine_here && engine_we),
      .addr  (bank_address),
      .wdata (write_word),
      .rdata (bank_rdata[bank])
    );
  end

  assign partial_rdata = bank_rdata[{work.stream, 2'd3}];

  // return the read data two cycles later
  logic [2:0] read_bank_delay [2];

  always_ff @(posedge clk) begin
    read_bank_delay[0] <= {read_stream, read_address[9:8]};
    read_bank_delay[1] <= read_bank_delay[0];
  end

  assign read_data = bank_rdata[read_bank_delay[1]];

  // report the state to the verifier
  for (genvar s = 0; s < 2; s++) begin : g_state
    assign state[s].rows_done        = rows_done[s];
    assign state[s].writing          = writing[s];
    assign state[s].frame            = frame[s];
    assign state[s].base_row         = base_row[s];
    assign state[s].width_known      = width_known[s];
    assign state[s].last_col         = last_col[s];
    assign state[s].ended            = ended[s];
    assign state[s].prev_base_row    = prev_base_row[s];
    assign state[s].prev_width_known = prev_width_known[s];
    assign state[s].prev_last_col    = prev_last_col[s];
  end

endmodule
