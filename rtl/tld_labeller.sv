// Run labeller and blob closing
module tld_labeller
  import tld_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    test_enable,
  input  mask_t   mask_in,
  input  limits_t limits [2],
  output blob_t   blob_out,
  output logic    blob_valid,
  input  logic    blob_ready,
  output logic    run_drop
);

  localparam int Labels = 64;
  localparam int LabelBits = $clog2(Labels);
  localparam int Delay = 6;
  localparam int RunMax = 128;
  localparam int WindowDepth = 4;
  localparam int EventDepth = 4;
  localparam int RunDepth = 4;
  localparam int LabelDepth = 2;
  localparam int UpdateDepth = 2;
  localparam int OrderDepth = 64;
  localparam int OrderBits = $clog2(OrderDepth);

  localparam logic [1:0] KindRun = 2'd0;
  localparam logic [1:0] KindVoid = 2'd1;
  localparam logic [1:0] KindToken = 2'd2;

  localparam logic [1:0] TokenLine = 2'd0;
  localparam logic [1:0] TokenFrame = 2'd1;
  localparam logic [1:0] TokenDiscard = 2'd2;

  typedef logic [LabelBits-1:0] label_t;
  typedef logic [LabelBits:0]   found_t;

  typedef struct packed {
    logic        valid;
    logic [11:0] start_x;
    logic [11:0] end_x;
    label_t      label;
  } prev_run_t;

  typedef struct packed {
    logic   stream;
    label_t label;
    logic   merge;
  } event_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  token;
    logic        stream;
    logic        tag;
    logic        fresh;
    logic        flag;
    label_t      label;
    logic        table_sel;
    logic [6:0]  index;
    logic [11:0] start_x;
    logic [11:0] end_x;
    logic [11:0] strong_count;
  } run_entry_t;

  typedef struct packed {
    logic        stream;
    label_t      label;
    logic        fresh;
    logic [11:0] start_x;
    logic [11:0] end_x;
    logic [11:0] y;
    logic [11:0] strong_count;
  } update_t;

  typedef struct packed {
    logic [23:0] strong_sum;
    logic [23:0] pixels;
    logic [11:0] y_max;
    logic [11:0] y_min;
    logic [11:0] x_max;
    logic [11:0] x_min;
  } record_t;

  // a blob's folded record, without the pixel count, which no later stage reads
  typedef struct packed {
    logic        stream;
    logic        tag;
    logic        flagged;
    logic [23:0] strong_sum;
    logic [11:0] y_max;
    logic [11:0] y_min;
    logic [11:0] x_max;
    logic [11:0] x_min;
  } fold_t;

  typedef enum logic [1:0] {
    LoopIdle,
    LoopMembers,
    LoopFirst,
    LoopRead
  } loop_state_t;

  // find the lowest set bit
  function automatic found_t first_set(input logic [Labels-1:0] vector);
    logic   found [Labels];
    label_t index [Labels];
    for (int i = 0; i < Labels; i++) begin
      found[i] = vector[i];
      index[i] = '0;
    end
    for (int level = 0; level < LabelBits; level++) begin
      for (int k = 0; k < (Labels >> (level + 1)); k++) begin
        index[k] = found[2*k] ? index[2*k] : (index[2*k+1] | label_t'(1 << level));
        found[k] = found[2*k] | found[2*k+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // address a label's record
  function automatic logic [7:0] record_address(input logic stream, input label_t label);
    return {stream, 7'(label)};
  endfunction

  // hold per-label state
  label_t            merge_table [2][Labels];
  logic [Labels-1:0] label_valid [2];
  logic [Labels-1:0] label_tag [2];
  logic [Labels-1:0] label_flagged [2];
  logic [Labels-1:0] label_continued;
  logic [Labels-1:0] label_dead [2];
  logic [Labels-1:0] label_root [2];
  loop_state_t       loop_state;
  logic              loop_stream;
  label_t            loop_root;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < Labels; i++) begin
        label_root[s][i] = (merge_table[s][i] == label_t'(i));
      end
    end
  end

  // Delay the mask so that the first previous-line runs are read before pixel 0
  typedef struct packed {
    logic stream;
    logic sol;
    logic sof;
    logic eof;
    logic mask;
    logic strong_bit;
  } lane_t;

  lane_t          stage [Delay+1];
  logic [Delay:0] stage_valid;
  logic [Delay:0] stage_eol;
  logic [Delay:0] stage_abort;
  logic [11:0]    head_y;
  logic [11:0]    pixel_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_eol   <= '0;
      stage_abort <= '0;
    end else begin
      stage_valid <= {stage_valid[Delay-1:0], mask_in.valid};
      stage_eol   <= {stage_eol[Delay-1:0], mask_in.eol};
      stage_abort <= {stage_abort[Delay-1:0], mask_in.abort};
    end
  end

  always_ff @(posedge clk) begin
    stage[0].stream <= mask_in.stream;
    stage[0].sol    <= mask_in.sol;
    stage[0].sof    <= mask_in.sof;
    stage[0].eof    <= mask_in.eof;
    stage[0].mask   <= mask_in.mask;
    stage[0].strong_bit <= mask_in.strong_bit;
    for (int i = 1; i <= Delay; i++) begin
      stage[i] <= stage[i-1];
    end
    if (mask_in.valid && mask_in.sol) begin
      head_y <= mask_in.y;
    end
  end

  // Count x again at the pixel stage, because pixels of a line come with x = 0, 1, 2 ...
  mask_t head_pixel;
  mask_t pixel;

  always_comb begin
    head_pixel        = '0;
    head_pixel.valid  = stage_valid[0];
    head_pixel.stream = stage[0].stream;
    head_pixel.sol    = stage[0].sol;
    head_pixel.sof    = stage[0].sof;
    pixel             = '0;
    pixel.valid       = stage_valid[Delay];
    pixel.eol         = stage_eol[Delay];
    pixel.abort       = stage_abort[Delay];
    pixel.stream      = stage[Delay].stream;
    pixel.sol         = stage[Delay].sol;
    pixel.sof         = stage[Delay].sof;
    pixel.eof         = stage[Delay].eof;
    pixel.mask        = stage[Delay].mask;
    pixel.strong_bit  = stage[Delay].strong_bit;
    pixel.x           = stage[Delay].sol ? 12'd0 : pixel_count;
    pixel.y           = head_y;
  end

  always_ff @(posedge clk) begin
    if (pixel.valid) begin
      pixel_count <= pixel.x + 12'd1;
    end
  end

  // store runs per line
  logic        table_ce [2];
  logic        table_we [2];
  logic [7:0]  table_addr [2];
  logic [31:0] table_data;
  logic [33:0] table_rdata [2];

  for (genvar t = 0; t < 2; t++) begin : g_table
    tld_sram_256x34 u_table (
      .clk   (clk),
      .ce    (table_ce[t]),
      .we    (table_we[t]),
      .addr  (table_addr[t]),
      .wdata ({2'b00, table_data}),
      .rdata (table_rdata[t])
    );
  end

  // keep per-stream line state
  logic       write_table [2];
  logic [7:0] prev_count [2];
  logic       prev_dropped [2];
  logic [11:0] prev_drop_x [2];
  logic       frame_open [2];
  logic       frame_tag [2];
  logic [7:0] ending_frames [2];
  logic       frame_end_emit;
  logic       frame_end_stream;

  // prefetch previous-line runs
  prev_run_t  window [WindowDepth];
  logic [2:0] window_count;
  logic       fetch_stream;
  logic       fetch_table;
  logic [7:0] fetch_index;
  logic [7:0] fetch_limit;
  logic [2:0] fetch_pipe;
  logic       fetch_issue;
  logic [1:0] fetch_inflight;
  logic       window_pop;
  logic       fetch_start;

  assign fetch_start = head_pixel.valid && head_pixel.sol;
  assign fetch_inflight = 2'(fetch_pipe[0]) + 2'(fetch_pipe[1]) + 2'(fetch_pipe[2]);

  // request run-table writes
  logic        final_write;
  logic        final_table;
  logic [7:0]  final_addr;
  logic [31:0] final_data;

  always_comb begin
    fetch_issue = !fetch_start
               && (fetch_index < fetch_limit)
               && (3'(window_count) + 3'(fetch_inflight) < 3'(WindowDepth))
               && !(final_write && (final_table == fetch_table));
  end

  // drive run-table ports from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce[0] <= 1'b0;
      table_ce[1] <= 1'b0;
      table_we[0] <= 1'b0;
      table_we[1] <= 1'b0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        table_ce[t] <= 1'b0;
        table_we[t] <= 1'b0;
        if (final_write && final_table == 1'(t)) begin
          table_ce[t] <= 1'b1;
          table_we[t] <= 1'b1;
        end else if (fetch_issue && fetch_table == 1'(t)) begin
          table_ce[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (final_write && final_table == 1'(t)) begin
        table_addr[t] <= final_addr;
      end else begin
        table_addr[t] <= {fetch_stream, fetch_index[6:0]};
      end
    end
  end

  tld_gated_register #(
    .Width (32)
  ) u_table_data (
    .clk         (clk),
    .enable      (final_write),
    .test_enable (test_enable),
    .d           (final_data),
    .q           (table_data)
  );

  // track reads and fill the window
  logic [33:0] fetch_data;
  prev_run_t   fetch_run;

  assign fetch_data = table_rdata[fetch_table];

  always_comb begin
    fetch_run.valid    = 1'b1;
    fetch_run.start_x  = fetch_data[11:0];
    fetch_run.end_x    = fetch_data[23:12];
    fetch_run.label    = fetch_data[24 +: LabelBits];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pipe   <= '0;
      fetch_index  <= '0;
      fetch_limit  <= '0;
      window_count <= '0;
      for (int i = 0; i < WindowDepth; i++) begin
        window[i].valid <= 1'b0;
      end
    end else if (fetch_start) begin
      fetch_pipe   <= '0;
      fetch_index  <= '0;
      fetch_limit  <= (head_pixel.sof || !frame_open[head_pixel.stream]) ? 8'd0 : prev_count[head_pixel.stream];
      window_count <= '0;
      for (int i = 0; i < WindowDepth; i++) begin
        window[i].valid <= 1'b0;
      end
    end else begin
      fetch_pipe <= {fetch_pipe[1:0], fetch_issue};
      if (fetch_issue) begin
        fetch_index <= fetch_index + 8'd1;
      end
      begin
        prev_run_t  next_window [WindowDepth];
        logic [2:0] next_count;
        next_count = window_count;
        for (int i = 0; i < WindowDepth; i++) begin
          next_window[i] = window[i];
        end
        if (window_pop) begin
          for (int i = 0; i < WindowDepth - 1; i++) begin
            next_window[i] = window[i+1];
          end
          next_window[WindowDepth-1].valid = 1'b0;
          next_count = next_count - 3'd1;
        end
        if (fetch_pipe[2]) begin
          for (int i = 0; i < WindowDepth; i++) begin
            if (next_count == 3'(i)) begin
              next_window[i] = fetch_run;
            end
          end
          next_count = next_count + 3'd1;
        end
        window_count <= next_count;
        for (int i = 0; i < WindowDepth; i++) begin
          window[i] <= next_window[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_stream <= head_pixel.stream;
      fetch_table  <= !write_table[head_pixel.stream];
    end
  end

  // match runs at the pixel stage
  logic        line_open;
  logic        line_stream;
  logic        in_run;
  logic        run_dropped;
  logic        run_has_event;
  logic [11:0] run_start;
  logic [11:0] run_end;
  logic [11:0] run_strong;
  logic [11:0] line_y;
  logic [7:0]  stored_count;
  logic        drop_active;
  logic [11:0] drop_x;
  logic [11:0] last_x;
  logic        line_done;
  logic        tail_close;
  logic        tail_check;
  logic        frame_done;
  logic        abort_waiting;
  logic        abort_token;
  logic        abort_stream;
  logic        abort_tag;
  logic [1:0]  line_token;

  // Find the next free label a cycle ahead. Runs close at least two cycles apart, and a
  // label taken is marked a cycle later, so the search leaves out the label being marked.
  found_t            free_next;
  logic              free_search_stream;
  logic [Labels-1:0] free_pending;
  logic              alloc_late;
  logic              alloc_late_stream;
  label_t            alloc_late_label;
  logic              alloc_late_flag;

  always_comb begin
    for (int i = 0; i < Labels; i++) begin
      free_pending[i] = alloc_late && (alloc_late_stream == free_search_stream)
                     && (alloc_late_label == label_t'(i));
    end
  end

  always_ff @(posedge clk) begin
    free_next <= first_set(~label_valid[free_search_stream] & ~free_pending);
  end

  // decide per pixel
  logic        pix_in_line;
  logic        pix_starts_line;
  logic        pix_stream;
  logic [11:0] x_plus1;
  logic [11:0] x_minus1;
  logic        set_pixel;
  logic        starts_run;
  logic        adjacent [2];
  logic        arrives [2];
  logic        event_hit [2];
  logic        any_hit;
  label_t      hit_label;
  logic        run_closes;
  logic [11:0] close_end;
  logic        close_fresh;
  logic        close_store;
  logic        close_label_drop;
  logic        close_flag;
  label_t      alloc_label;
  logic        alloc_ok;
  logic        start_drop;
  logic        line_ends;
  logic        line_aborts;
  logic        idle_abort;
  logic        discard_old;
  logic        frame_ends;
  logic [11:0] drop_x_now;

  always_comb begin
    pix_stream      = pixel.stream;
    pix_starts_line = pixel.valid && pixel.sol && !line_open && (pixel.sof || frame_open[pixel.stream]);
    pix_in_line     = pixel.valid && (pix_starts_line || (line_open && line_stream == pixel.stream));
    discard_old     = pixel.valid && pixel.sol && !line_open && pixel.sof && frame_open[pixel.stream];
    x_plus1         = pixel.x + 12'd1;
    x_minus1        = pixel.x - 12'd1;
    set_pixel       = pix_in_line && pixel.mask;
    starts_run      = set_pixel && (pix_starts_line || !in_run);

    // drop runs past the table
    start_drop = starts_run && !pix_starts_line && (drop_active || stored_count == 8'(RunMax));

    for (int w = 0; w < 2; w++) begin
      adjacent[w] = window[w].valid
                 && (window[w].start_x <= x_plus1)
                 && (pixel.x == 12'd0 || window[w].end_x >= x_minus1);
      arrives[w]  = window[w].valid && (window[w].start_x == x_plus1);
    end

    // raise events for touching runs
    for (int w = 0; w < 2; w++) begin
      event_hit[w] = set_pixel
                  && (starts_run ? !start_drop : !run_dropped)
                  && adjacent[w]
                  && (starts_run || arrives[w]);
    end
    any_hit         = event_hit[0] || event_hit[1];
    hit_label       = event_hit[0] ? window[0].label : window[1].label;

    window_pop = pix_in_line && window[0].valid && (pixel.x != 12'd0) && (window[0].end_x < x_minus1);

    line_ends   = line_open && pixel.eol && !pixel.abort
               && (!pixel.valid || pixel.stream == line_stream);
    line_aborts = line_open && pixel.abort && (pixel.stream == line_stream);
    idle_abort  = pixel.abort && frame_open[pixel.stream] && !(line_open && pixel.stream == line_stream);
    frame_ends  = line_ends && pixel.eof;

    // close runs at clear pixels
    run_closes = 1'b0;
    close_end  = run_end;
    if (pix_in_line && in_run && !starts_run && !pixel.mask) begin
      run_closes = 1'b1;
    end
    if (tail_close) begin
      run_closes = 1'b1;
    end

    free_search_stream = pix_starts_line ? pixel.stream : line_stream;
    alloc_label        = free_next[LabelBits-1:0];
    alloc_ok           = free_next[LabelBits] && (ending_frames[line_stream] <= 8'd1);

    close_fresh      = 1'b0;
    close_store      = 1'b0;
    close_label_drop = 1'b0;
    if (run_closes) begin
      if (starts_run) begin
        close_fresh = !any_hit;
        close_store = !start_drop;
      end else begin
        close_fresh = !run_has_event && !any_hit;
        close_store = !run_dropped;
      end
      if (close_store && close_fresh && !alloc_ok) begin
        close_label_drop = 1'b1;
        close_store      = 1'b0;
      end
    end
    close_flag = prev_dropped[line_stream] && (close_end + 12'd1 >= prev_drop_x[line_stream]);

    drop_x_now = drop_active ? drop_x : ((starts_run || start_drop) ? pixel.x : run_start);
  end

  // queue up to two events
  event_t     event_queue [EventDepth];
  logic [1:0] event_write;
  logic [1:0] event_read;
  logic [2:0] event_count;
  logic       event_pop;
  event_t     event_head;
  event_t     event_first;
  event_t     event_second;
  logic [1:0] event_pushes;

  always_comb begin
    event_first.stream  = pix_stream;
    event_first.label   = hit_label;
    event_first.merge   = starts_run ? 1'b0 : run_has_event;
    event_second.stream = pix_stream;
    event_second.label  = window[1].label;
    event_second.merge  = 1'b1;
    event_pushes        = 2'(event_hit[0]) + 2'(event_hit[1]);
    event_head          = event_queue[event_read];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_write <= '0;
      event_read  <= '0;
      event_count <= '0;
    end else begin
      event_write <= event_write + event_pushes;
      if (event_pop) begin
        event_read <= event_read + 2'd1;
      end
      event_count <= event_count + 3'(event_pushes) - 3'(event_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (event_pushes != 2'd0) begin
      event_queue[event_write] <= event_first;
    end
    if (event_pushes == 2'd2) begin
      event_queue[event_write + 2'd1] <= event_second;
    end
  end

  // queue runs for finalizing
  run_entry_t run_queue [RunDepth];
  logic [1:0] run_write;
  logic [1:0] run_read;
  logic [2:0] run_count;
  logic       run_push;
  run_entry_t run_new;
  logic       run_pop;
  run_entry_t run_head;

  assign run_head = run_queue[run_read];

  logic   abort_void;
  logic   flag_b;
  label_t flag_b_label;
  logic   flag_c;
  label_t flag_c_label;
  logic   alloc_now;

  always_comb begin
    abort_void = line_aborts && in_run && !run_dropped && run_has_event;

    run_push             = 1'b0;
    run_new              = '0;
    run_new.stream       = line_stream;
    run_new.tag          = frame_tag[line_stream];
    run_new.table_sel    = write_table[line_stream];
    run_new.index        = stored_count[6:0];
    run_new.start_x      = starts_run ? pixel.x : run_start;
    run_new.end_x        = close_end;
    run_new.strong_count = starts_run ? 12'(pixel.strong_bit)
                                      : (run_strong + 12'(set_pixel && pixel.strong_bit));
    run_new.fresh        = close_fresh;
    run_new.flag         = close_flag;
    run_new.label        = alloc_label;
    run_new.kind         = KindRun;
    if (run_closes && close_store) begin
      run_push = 1'b1;
    end
    if (abort_void) begin
      run_push     = 1'b1;
      run_new.kind = KindVoid;
    end
    if (discard_old) begin
      run_push       = 1'b1;
      run_new        = '0;
      run_new.kind   = KindToken;
      run_new.token  = TokenDiscard;
      run_new.stream = pixel.stream;
      run_new.tag    = frame_tag[pixel.stream];
    end
    if (tail_check) begin
      run_push       = 1'b1;
      run_new        = '0;
      run_new.kind   = KindToken;
      run_new.token  = line_token;
      run_new.stream = line_stream;
      run_new.tag    = frame_tag[line_stream];
    end

    // An abort can follow a line end by a cycle, so its token waits for a free slot
    abort_token = abort_waiting && !run_push;
    if (abort_token) begin
      run_push       = 1'b1;
      run_new        = '0;
      run_new.kind   = KindToken;
      run_new.token  = TokenDiscard;
      run_new.stream = abort_stream;
      run_new.tag    = abort_tag;
    end

    alloc_now = run_closes && close_store && close_fresh;

    // flag runs a drop may reach
    flag_b       = window_pop && drop_active && (13'(window[0].end_x) + 13'd1 >= 13'(drop_x));
    flag_b_label = window[0].label;
    flag_c       = 1'b0;
    flag_c_label = window[1].label;
    if (tail_check && drop_active) begin
      flag_b = window[0].valid && (13'(window[0].end_x) + 13'd1 >= 13'(drop_x))
            && (13'(window[0].start_x) <= 13'(last_x) + 13'd1);
      flag_c = window[1].valid && (13'(window[1].end_x) + 13'd1 >= 13'(drop_x))
            && (13'(window[1].start_x) <= 13'(last_x) + 13'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_write <= '0;
      run_read  <= '0;
      run_count <= '0;
    end else begin
      if (run_push) begin
        run_write <= run_write + 2'd1;
      end
      if (run_pop) begin
        run_read <= run_read + 2'd1;
      end
      run_count <= run_count + 3'(run_push) - 3'(run_pop);
    end
  end

  for (genvar k = 0; k < RunDepth; k++) begin : g_run_entry
    tld_gated_register #(
      .Width ($bits(run_entry_t))
    ) u_entry (
      .clk         (clk),
      .enable      (run_push && run_write == 2'(k)),
      .test_enable (test_enable),
      .d           (run_new),
      .q           (run_queue[k])
    );
  end

  // count frames still closing
  logic ending_up [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ending_up[s] = (discard_old && pixel.stream == 1'(s))
                  || ((line_aborts || frame_done) && line_stream == 1'(s))
                  || (idle_abort && pixel.stream == 1'(s));
    end
  end

  // update pixel-stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open        <= 1'b0;
      in_run           <= 1'b0;
      line_done        <= 1'b0;
      alloc_late       <= 1'b0;
      tail_close       <= 1'b0;
      tail_check       <= 1'b0;
      frame_done       <= 1'b0;
      abort_waiting    <= 1'b0;
      run_drop         <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        write_table[s]   <= 1'b0;
        prev_count[s]    <= '0;
        prev_dropped[s]  <= 1'b0;
        frame_open[s]    <= 1'b0;
        frame_tag[s]     <= 1'b1;
        ending_frames[s] <= '0;
      end
    end else begin
      run_drop         <= start_drop || close_label_drop;
      line_done        <= line_ends;
      alloc_late       <= alloc_now;
      tail_close       <= line_ends && (pix_in_line ? set_pixel : in_run);
      tail_check       <= line_done;
      frame_done       <= frame_ends;
      if (line_aborts || idle_abort) begin
        abort_waiting <= 1'b1;
      end else if (abort_token) begin
        abort_waiting <= 1'b0;
      end

      for (int s = 0; s < 2; s++) begin
        ending_frames[s] <= ending_frames[s] + 8'(ending_up[s])
                          - 8'(frame_end_emit && frame_end_stream == 1'(s));
      end

      if (pix_starts_line) begin
        line_open <= 1'b1;
        if (pixel.sof) begin
          frame_open[pix_stream]   <= 1'b1;
          frame_tag[pix_stream]    <= !frame_tag[pix_stream];
          prev_dropped[pix_stream] <= 1'b0;
        end
      end

      if (pix_in_line) begin
        in_run <= set_pixel;
      end

      if (line_ends) begin
        line_open <= 1'b0;
        in_run    <= 1'b0;
        if (pixel.eof) begin
          frame_open[line_stream] <= 1'b0;
        end
      end

      // close the last run of the line a cycle after its end, where no other run closes
      if (line_done) begin
        write_table[line_stream]  <= !write_table[line_stream];
        prev_count[line_stream]   <= stored_count + 8'(run_closes && close_store);
        prev_dropped[line_stream] <= drop_active || close_label_drop;
      end

      if (line_aborts) begin
        line_open               <= 1'b0;
        in_run                  <= 1'b0;
        frame_open[line_stream] <= 1'b0;
        prev_count[line_stream] <= '0;
      end

      if (idle_abort) begin
        frame_open[pixel.stream] <= 1'b0;
        prev_count[pixel.stream] <= '0;
      end
    end
  end

  // update pixel-stage data
  always_ff @(posedge clk) begin
    if (pix_starts_line) begin
      line_stream  <= pix_stream;
      line_y       <= pixel.y;
      stored_count <= '0;
      drop_active  <= 1'b0;
    end

    if (pix_in_line) begin
      last_x <= pixel.x;
      if (starts_run) begin
        run_start       <= pixel.x;
        run_strong      <= 12'(pixel.strong_bit);
        run_dropped     <= start_drop;
        run_has_event   <= any_hit;
      end else if (set_pixel) begin
        run_strong <= run_strong + 12'(pixel.strong_bit);
        if (any_hit) begin
          run_has_event <= 1'b1;
        end
      end
      if (set_pixel) begin
        run_end <= pixel.x;
      end
    end

    if ((start_drop || close_label_drop) && !drop_active) begin
      drop_active <= 1'b1;
      drop_x      <= drop_x_now;
    end

    if (run_closes && close_store) begin
      stored_count <= stored_count + 8'd1;
    end

    if (line_done) begin
      prev_drop_x[line_stream] <= drop_x_now;
    end

    alloc_late_stream <= line_stream;
    alloc_late_label  <= alloc_label;
    alloc_late_flag   <= close_flag;

    if (line_ends) begin
      line_token <= pixel.eof ? TokenFrame : TokenLine;
    end

    if (line_aborts || idle_abort) begin
      abort_stream <= line_aborts ? line_stream : pixel.stream;
      abort_tag    <= frame_tag[line_aborts ? line_stream : pixel.stream];
    end
  end

  // latch frame limits at line ends
  limits_t frame_limits [2][2];

  for (genvar s = 0; s < 2; s++) begin : g_limits_stream
    for (genvar t = 0; t < 2; t++) begin : g_limits_tag
      tld_gated_register #(
        .Width ($bits(limits_t))
      ) u_latched (
        .clk         (clk),
        .enable      (line_ends && ending_frames[s] <= 8'd1 && line_stream == 1'(s) && frame_tag[s] == 1'(t)),
        .test_enable (test_enable),
        .d           (limits[s]),
        .q           (frame_limits[s][t])
      );
    end
  end

  // resolve and update labels
  logic   lookup_valid;
  event_t lookup_event;
  logic   apply_valid;
  logic   apply_stream;
  logic   apply_merge;
  label_t apply_raw;
  label_t run_root;
  logic   bypass;
  label_t apply_root;
  logic   merge_needed;
  logic   last_update_valid;
  logic   last_update_stream;
  label_t last_update_from;
  label_t last_update_to;
  logic   pipe_busy;

  assign event_pop = (event_count != 3'd0);
  assign pipe_busy = (event_count != 3'd0) || lookup_valid || apply_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid      <= 1'b0;
      apply_valid       <= 1'b0;
      last_update_valid <= 1'b0;
    end else begin
      lookup_valid      <= event_pop;
      apply_valid       <= lookup_valid;
      last_update_valid <= 1'b0;
      if (apply_valid && apply_merge && merge_needed) begin
        last_update_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_pop) begin
      lookup_event <= event_head;
    end
    apply_stream <= lookup_event.stream;
    apply_merge  <= lookup_event.merge;
    apply_raw    <= merge_table[lookup_event.stream][lookup_event.label];
    if (apply_valid && !apply_merge) begin
      run_root <= apply_root;
    end
    last_update_stream <= apply_stream;
    last_update_from   <= apply_raw;
    last_update_to     <= run_root;
  end

  // A root absorbed in the last cycle has become the run's root, which needs no merge,
  // so the comparators always take the raw lookup.
  always_comb begin
    bypass       = last_update_valid && (last_update_stream == apply_stream)
                && (apply_raw == last_update_from);
    apply_root   = bypass ? last_update_to : apply_raw;
    merge_needed = !bypass && (apply_raw != run_root);
  end

  // compare tables with a root
  label_t            compare_key [2];
  logic [Labels-1:0] compare_match [2];
  logic              closer_compare [2];
  logic              merge_update [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      closer_compare[s] = (loop_state == LoopMembers) && (loop_stream == 1'(s))
                       && !(apply_valid && apply_stream == 1'(s));
      compare_key[s]    = closer_compare[s] ? loop_root : apply_raw;
      merge_update[s]   = apply_valid && apply_merge && merge_needed && (apply_stream == 1'(s));
      for (int i = 0; i < Labels; i++) begin
        compare_match[s][i] = (merge_table[s][i] == compare_key[s]);
      end
    end
  end

  // queue assigned labels
  label_t     label_queue [LabelDepth];
  logic       label_write;
  logic       label_read;
  logic [1:0] label_count;
  logic       label_push;
  logic       label_pop;

  assign label_push = apply_valid && !apply_merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label_write <= '0;
      label_read  <= '0;
      label_count <= '0;
    end else begin
      if (label_push) begin
        label_write <= !label_write;
      end
      if (label_pop) begin
        label_read <= !label_read;
      end
      label_count <= label_count + 2'(label_push) - 2'(label_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (label_push) begin
      label_queue[label_write] <= apply_root;
    end
  end

  // finalize runs and tokens
  logic    final_ready;
  label_t  final_label;
  logic    token_now;
  logic    update_push;
  update_t update_new;
  logic    update_full;
  logic    final_flag;

  always_comb begin
    final_ready = 1'b0;
    final_label = run_head.fresh ? run_head.label : label_queue[label_read];
    token_now   = 1'b0;
    if (run_count != 3'd0) begin
      case (run_head.kind)
        KindRun:   final_ready = run_head.fresh || (label_count != 2'd0);
        KindVoid:  final_ready = (label_count != 2'd0);
        default: begin
          final_ready = !pipe_busy;
          token_now   = !pipe_busy;
        end
      endcase
    end
    run_pop   = final_ready;
    label_pop = final_ready && !run_head.fresh && (run_head.kind != KindToken);

    final_write = final_ready && (run_head.kind == KindRun);
    final_table = run_head.table_sel;
    final_addr  = {run_head.stream, run_head.index};
    final_data  = {(run_head.strong_count != 12'd0), 7'(final_label), run_head.end_x, run_head.start_x};

    update_push             = final_write;
    update_new.stream       = run_head.stream;
    update_new.label        = final_label;
    update_new.fresh        = run_head.fresh;
    update_new.start_x      = run_head.start_x;
    update_new.end_x        = run_head.end_x;
    update_new.y            = line_y;
    update_new.strong_count = run_head.strong_count;
    final_flag              = update_push && (run_head.flag || update_full);
  end

  // Set flags a cycle late to keep the compares off the flag vectors. A flagged label
  // is in use by its line, so it cannot be freed and taken again meanwhile. The second
  // window flag of a line end waits a cycle, when no window run leaves.
  logic   flag_late [2];
  logic   flag_late_stream [2];
  label_t flag_late_label [2];
  logic   flag_next;
  label_t flag_next_label;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_late[0] <= 1'b0;
      flag_late[1] <= 1'b0;
      flag_next    <= 1'b0;
    end else begin
      flag_late[0] <= final_flag;
      flag_late[1] <= flag_b || flag_next;
      flag_next    <= flag_c;
    end
  end

  always_ff @(posedge clk) begin
    flag_late_stream[0] <= run_head.stream;
    flag_late_stream[1] <= line_stream;
    flag_late_label[0]  <= final_label;
    flag_late_label[1]  <= flag_next ? flag_next_label : flag_b_label;
    flag_next_label     <= flag_c_label;
  end

  logic   free_now;
  logic   free_stream;
  label_t free_label;
  logic   pick_now;
  logic   pick_stream;
  label_t pick_label;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label_valid[0] <= '0;
      label_valid[1] <= '0;
    end else begin
      if (free_now) begin
        label_valid[free_stream][free_label] <= 1'b0;
      end
      if (alloc_late) begin
        label_valid[alloc_late_stream][alloc_late_label] <= 1'b1;
      end
    end
  end

  // Give every merge-table entry its own clock gate, so that its flops need no hold path
  logic [Labels-1:0] entry_alloc [2];
  logic [Labels-1:0] entry_load [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < Labels; i++) begin
        entry_alloc[s][i] = alloc_late && (alloc_late_stream == 1'(s)) && (alloc_late_label == label_t'(i));
        entry_load[s][i]  = entry_alloc[s][i] || (merge_update[s] && compare_match[s][i]);
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_merge
    for (genvar i = 0; i < Labels; i++) begin : g_entry
      logic   entry_clk;
      label_t entry;

      tld_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[s][i]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      // merge absorbed roots, start new labels as roots
      always_ff @(posedge entry_clk) begin
        entry <= entry_alloc[s][i] ? label_t'(i) : run_root;
      end

      assign merge_table[s][i] = entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      // mark roots dead at tokens
      if (token_now && run_head.stream == 1'(s)) begin
        label_continued <= '0;
        for (int i = 0; i < Labels; i++) begin
          if (label_valid[s][i] && label_root[s][i] && (label_tag[s][i] == run_head.tag)
              && !(loop_state != LoopIdle && loop_stream == 1'(s) && loop_root == label_t'(i))) begin
            if (run_head.token != TokenLine || !label_continued[i]) begin
              label_dead[s][i] <= 1'b1;
            end
            if (run_head.token == TokenDiscard && !label_dead[s][i]) begin
              label_flagged[s][i] <= 1'b1;
            end
          end
        end
      end
    end

    if (label_push) begin
      label_continued[apply_root] <= 1'b1;
    end

    if (flag_late[0]) begin
      label_flagged[flag_late_stream[0]][flag_late_label[0]] <= 1'b1;
    end
    if (flag_late[1]) begin
      label_flagged[flag_late_stream[1]][flag_late_label[1]] <= 1'b1;
    end

    if (pick_now) begin
      label_dead[pick_stream][pick_label] <= 1'b0;
    end

    // start new labels
    if (alloc_late) begin
      label_tag[alloc_late_stream][alloc_late_label]     <= frame_tag[alloc_late_stream];
      label_continued[alloc_late_label]                  <= 1'b1;
      label_dead[alloc_late_stream][alloc_late_label]    <= 1'b0;
      label_flagged[alloc_late_stream][alloc_late_label] <= alloc_late_flag;
    end
  end

  // share the feature port
  logic         feature_ce;
  logic         feature_we;
  logic [7:0]   feature_addr;
  record_t      feature_wdata;
  logic [127:0] feature_rdata;

  tld_sram_256x128 u_features (
    .clk   (clk),
    .ce    (feature_ce),
    .we    (feature_we),
    .addr  (feature_addr),
    .wdata ({32'd0, feature_wdata}),
    .rdata (feature_rdata)
  );

  update_t    update_queue [UpdateDepth];
  logic       update_write;
  logic       update_read;
  logic [1:0] update_count;
  logic       update_issue;
  update_t    update_head;
  update_t    update_pipe [3];
  logic [2:0] update_pipe_valid;
  record_t    modify_in;
  record_t    modify_out;
  record_t    back_record;
  logic [11:0] modify_length;
  logic [7:0] back_addr [2];
  logic [1:0] back_valid;
  logic       close_issue;
  logic       close_want;
  logic [7:0] close_addr;
  logic [2:0] close_pipe_valid;
  logic [2:0] close_pipe_first;
  logic [2:0] close_pipe_last;
  logic       close_hazard;
  logic       close_first;
  logic       close_last;

  assign update_full = (update_count == 2'(UpdateDepth));
  assign update_head = update_queue[update_read];

  always_comb begin
    update_issue = !update_pipe_valid[2] && (update_count != 2'd0);
    close_issue  = !update_pipe_valid[2] && (update_count == 2'd0) && close_want && !close_hazard;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_write      <= '0;
      update_read       <= '0;
      update_count      <= '0;
      update_pipe_valid <= '0;
      close_pipe_valid  <= '0;
      back_valid        <= '0;
      feature_ce        <= 1'b0;
      feature_we        <= 1'b0;
    end else begin
      if (update_push && !update_full) begin
        update_write <= !update_write;
      end
      if (update_issue) begin
        update_read <= !update_read;
      end
      update_count      <= update_count + 2'(update_push && !update_full) - 2'(update_issue);
      update_pipe_valid <= {update_pipe_valid[1:0], update_issue};
      close_pipe_valid  <= {close_pipe_valid[1:0], close_issue};
      back_valid        <= {back_valid[0], update_pipe_valid[2]};
      feature_ce        <= update_pipe_valid[2] || (update_issue && !update_head.fresh) || close_issue;
      feature_we        <= update_pipe_valid[2];
    end
  end

  for (genvar k = 0; k < UpdateDepth; k++) begin : g_update_entry
    tld_gated_register #(
      .Width ($bits(update_t))
    ) u_entry (
      .clk         (clk),
      .enable      (update_push && !update_full && update_write == 1'(k)),
      .test_enable (test_enable),
      .d           (update_new),
      .q           (update_queue[k])
    );
  end

  tld_gated_register #(
    .Width ($bits(record_t))
  ) u_write (
    .clk         (clk),
    .enable      (update_pipe_valid[2]),
    .test_enable (test_enable),
    .d           (modify_out),
    .q           (feature_wdata)
  );

  always_ff @(posedge clk) begin
    update_pipe[0] <= update_head;
    update_pipe[1] <= update_pipe[0];
    update_pipe[2] <= update_pipe[1];
    close_pipe_first <= {close_pipe_first[1:0], close_first};
    close_pipe_last  <= {close_pipe_last[1:0], close_last};
    modify_length  <= update_pipe[1].end_x - update_pipe[1].start_x + 12'd1;
    back_record    <= feature_wdata;
    back_addr[0]   <= record_address(update_pipe[2].stream, update_pipe[2].label);
    back_addr[1]   <= back_addr[0];
    if (update_pipe_valid[2]) begin
      feature_addr  <= record_address(update_pipe[2].stream, update_pipe[2].label);
    end else if (update_issue) begin
      feature_addr  <= record_address(update_head.stream, update_head.label);
    end else begin
      feature_addr  <= close_addr;
    end
  end

  // Forward the two newest results because their writes land after this read. The
  // newest is still in the write register, the one before in back_record.
  always_comb begin
    logic [7:0] addr;
    addr = record_address(update_pipe[2].stream, update_pipe[2].label);
    if (back_valid[0] && back_addr[0] == addr) begin
      modify_in = feature_wdata;
    end else if (back_valid[1] && back_addr[1] == addr) begin
      modify_in = back_record;
    end else begin
      modify_in = feature_rdata[95:0];
    end

    modify_out = '0;
    if (update_pipe[2].fresh) begin
      modify_out.x_min  = update_pipe[2].start_x;
      modify_out.x_max  = update_pipe[2].end_x;
      modify_out.y_min  = update_pipe[2].y;
      modify_out.y_max  = update_pipe[2].y;
      modify_out.pixels = 24'(modify_length);
      modify_out.strong_sum = 24'(update_pipe[2].strong_count);
    end else begin
      modify_out.x_min  = (update_pipe[2].start_x < modify_in.x_min) ? update_pipe[2].start_x : modify_in.x_min;
      modify_out.x_max  = (update_pipe[2].end_x > modify_in.x_max) ? update_pipe[2].end_x : modify_in.x_max;
      modify_out.y_min  = modify_in.y_min;
      modify_out.y_max  = update_pipe[2].y;
      modify_out.pixels = modify_in.pixels + 24'(modify_length);
      modify_out.strong_sum = modify_in.strong_sum + 24'(update_pipe[2].strong_count);
    end
  end

  // close dead roots
  logic       closing_tag [2];
  logic [1:0] settle [2];
  logic       pick_turn;
  logic       pick_any [2];
  found_t     pick;
  logic       pick_from;
  logic       pick_search;

  // Search the roots of one stream a cycle ahead, taking turns while both have work
  logic [Labels-1:0] closable [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      closable[s] = label_dead[s] & label_valid[s] & ~(label_tag[s] ^ {Labels{closing_tag[s]}});
    end
    pick_search = pick_turn ? pick_any[1] : !pick_any[0];
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      pick_any[s] <= |closable[s];
    end
    pick      <= first_set(closable[pick_search]);
    pick_from <= pick_search;
  end

  logic              loop_tag;
  logic [Labels-1:0] members;
  logic [Labels-1:0] members_left;
  found_t            members_next;
  found_t            next_member;
  logic              loop_first;
  logic              loop_flagged;
  logic [1:0]        results_in_flight;
  logic [1:0]        out_count;
  logic              out_take;
  logic              result_done;
  logic              start_root;
  logic              choose_stream;
  logic              closer_idle;
  logic              loop_ending;
  logic [1:0]        out_room;

  assign out_take    = (out_count != 2'd0) && blob_ready;
  assign out_room    = 2'd2 - out_count + 2'(out_take);
  assign closer_idle = (loop_state == LoopIdle) && (results_in_flight == 2'd0);

  // Give frame ends in the order in which the frames ended, whatever the closing
  // progress, so that every chain gives them in one order. The queues' wait for the
  // last chain of a stream could otherwise hold two chains that wait for each other.
  logic                   order_stream [OrderDepth];
  logic [OrderBits-1:0]   order_write;
  logic [OrderBits-1:0]   order_read;
  logic [OrderBits:0]     order_count;
  logic                   order_push;
  logic                   order_head;

  assign order_push = token_now && run_head.token != TokenLine;
  assign order_head = order_stream[order_read];

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_stream[order_write] <= run_head.stream;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      order_write <= order_write + OrderBits'(order_push);
      order_read  <= order_read + OrderBits'(frame_end_emit);
      order_count <= order_count + (OrderBits+1)'(order_push) - (OrderBits+1)'(frame_end_emit);
    end
  end

  // end frames after their candidates
  always_comb begin
    frame_end_emit   = 1'b0;
    frame_end_stream = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (!frame_end_emit && closer_idle && out_room != 2'd0 && order_count != '0 && order_head == 1'(s)
          && settle[s] == 2'd0 && !pick_any[s]) begin
        frame_end_emit   = 1'b1;
        frame_end_stream = 1'(s);
      end
    end
  end

  always_comb begin
    close_want = (loop_state == LoopRead) && next_member[LabelBits];
    close_addr = record_address(loop_stream, next_member[LabelBits-1:0]);

    // hold reads behind updates
    close_hazard = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (update_pipe_valid[i] && record_address(update_pipe[i].stream, update_pipe[i].label) == close_addr) begin
        close_hazard = 1'b1;
      end
    end
  end

  always_comb begin
    // find the next member
    members_left = members;
    for (int i = 0; i < Labels; i++) begin
      if (next_member[LabelBits] && next_member[LabelBits-1:0] == label_t'(i)) begin
        members_left[i] = 1'b0;
      end
    end
    members_next = first_set(members_left);
    close_first  = loop_first;
    close_last   = !members_next[LabelBits];

    free_now    = close_issue;
    free_stream = loop_stream;
    free_label  = next_member[LabelBits-1:0];

    choose_stream = pick_from;
    loop_ending   = (loop_state == LoopRead) && close_issue && close_last;
    start_root    = (loop_state == LoopIdle || loop_ending) && pick[LabelBits] && settle[choose_stream] == 2'd0
                 && (2'd2 - out_room + results_in_flight < 2'd2)
                 && !frame_end_emit;
    pick_now      = start_root;
    pick_stream   = choose_stream;
    pick_label    = pick[LabelBits-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_state <= LoopIdle;
      pick_turn  <= 1'b0;
    end else begin
      case (loop_state)
        LoopIdle: begin
          if (start_root) begin
            loop_state <= LoopMembers;
            pick_turn  <= !choose_stream;
          end
        end
        LoopMembers: begin
          if (closer_compare[loop_stream]) begin
            loop_state <= LoopFirst;
          end
        end
        LoopFirst:   loop_state <= LoopRead;
        default: begin
          if (start_root) begin
            loop_state <= LoopMembers;
            pick_turn  <= !choose_stream;
          end else if (loop_ending) begin
            loop_state <= LoopIdle;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_root) begin
      loop_stream <= choose_stream;
      loop_root   <= pick[LabelBits-1:0];
      loop_tag    <= closing_tag[choose_stream];
    end
    if (loop_state == LoopMembers) begin
      next_member <= '0;
    end
    if (loop_state == LoopFirst) begin
      next_member  <= members_next;
      loop_flagged <= |(members & label_flagged[loop_stream]);
      loop_first   <= 1'b1;
    end
    if (loop_state == LoopRead && close_issue) begin
      next_member <= members_next;
      loop_first  <= 1'b0;
    end
  end

  tld_gated_register #(
    .Width (Labels)
  ) u_members (
    .clk         (clk),
    .enable      (loop_state == LoopMembers || (loop_state == LoopRead && close_issue)),
    .test_enable (test_enable),
    .d           ((loop_state == LoopMembers) ? (label_valid[loop_stream] & compare_match[loop_stream]) : members_left),
    .q           (members)
  );

  // fold member records
  record_t read_record;
  fold_t   fold;
  fold_t   fold_next;
  logic    fold_done;
  logic    result_stream [3];
  logic    result_tag [3];
  logic    result_flagged [3];

  assign read_record = feature_rdata[95:0];

  always_ff @(posedge clk) begin
    result_stream[0]  <= loop_stream;
    result_tag[0]     <= loop_tag;
    result_flagged[0] <= loop_flagged;
    for (int i = 1; i < 3; i++) begin
      result_stream[i]  <= result_stream[i-1];
      result_tag[i]     <= result_tag[i-1];
      result_flagged[i] <= result_flagged[i-1];
    end
  end

  always_comb begin
    fold_next.stream  = result_stream[2];
    fold_next.tag     = result_tag[2];
    fold_next.flagged = result_flagged[2];
    if (close_pipe_first[2]) begin
      fold_next.x_min      = read_record.x_min;
      fold_next.x_max      = read_record.x_max;
      fold_next.y_min      = read_record.y_min;
      fold_next.y_max      = read_record.y_max;
      fold_next.strong_sum = read_record.strong_sum;
    end else begin
      fold_next.x_min      = (read_record.x_min < fold.x_min) ? read_record.x_min : fold.x_min;
      fold_next.x_max      = (read_record.x_max > fold.x_max) ? read_record.x_max : fold.x_max;
      fold_next.y_min      = (read_record.y_min < fold.y_min) ? read_record.y_min : fold.y_min;
      fold_next.y_max      = (read_record.y_max > fold.y_max) ? read_record.y_max : fold.y_max;
      fold_next.strong_sum = read_record.strong_sum + fold.strong_sum;
    end
  end

  tld_gated_register #(
    .Width ($bits(fold_t))
  ) u_fold (
    .clk         (clk),
    .enable      (close_pipe_valid[2]),
    .test_enable (test_enable),
    .d           (fold_next),
    .q           (fold)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_done <= 1'b0;
    end else begin
      fold_done <= close_pipe_valid[2] && close_pipe_last[2];
    end
  end

  // check sizes in two steps
  logic        check_valid;
  logic        check_stream;
  logic        check_pass;
  logic [12:0] check_width;
  logic [12:0] check_height;
  logic [11:0] check_box [4];
  logic [7:0]  check_strong;
  limits_t     check_limits;
  logic        candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= fold_done;
    end
  end

  // Load the check every cycle, because only the cycle after fold_done is used
  always_ff @(posedge clk) begin
    check_stream <= fold.stream;
    check_pass   <= !fold.flagged && (fold.strong_sum != 24'd0);
    check_width  <= 13'(fold.x_max) - 13'(fold.x_min);
    check_height <= 13'(fold.y_max) - 13'(fold.y_min);
    check_box[0] <= fold.x_min;
    check_box[1] <= fold.x_max;
    check_box[2] <= fold.y_min;
    check_box[3] <= fold.y_max;
    check_strong <= (fold.strong_sum > 24'd255) ? 8'd255 : fold.strong_sum[7:0];
    check_limits <= frame_limits[fold.stream][fold.tag];
  end

  always_comb begin
    // the sizes are registered less one, to keep the subtraction short
    candidate = check_valid && check_pass
             && (check_width + 13'd1 >= 13'(check_limits.min_width))
             && (check_width < 13'(check_limits.max_width))
             && (check_height + 13'd1 >= 13'(check_limits.min_height))
             && (check_height < 13'(check_limits.max_height));
    result_done = check_valid;
  end

  // buffer two output items
  blob_t out_item [2];
  blob_t out_new;
  logic  out_push;

  always_comb begin
    out_push = candidate || frame_end_emit;
    out_new  = '0;
    if (frame_end_emit) begin
      out_new.frame_end = 1'b1;
      out_new.stream    = frame_end_stream;
    end else begin
      out_new.stream = check_stream;
      out_new.x_min  = check_box[0];
      out_new.x_max  = check_box[1];
      out_new.y_min  = check_box[2];
      out_new.y_max  = check_box[3];
      out_new.strong_count = check_strong;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + 2'(out_push) - 2'(out_take);
    end
  end

  blob_t out_first;
  blob_t out_second;

  // Load the front from the new item unless the back moves up, because a front
  // that is taken with nothing behind it is left unused
  tld_gated_register #(
    .Width ($bits(blob_t))
  ) u_out_front (
    .clk         (clk),
    .enable      (out_take || (out_push && out_count == 2'd0)),
    .test_enable (test_enable),
    .d           ((out_count == 2'd2) ? out_second : out_new),
    .q           (out_first)
  );

  tld_gated_register #(
    .Width ($bits(blob_t))
  ) u_out_back (
    .clk         (clk),
    .enable      (out_push && (out_count == 2'd2 || (out_count == 2'd1 && !out_take))),
    .test_enable (test_enable),
    .d           (out_new),
    .q           (out_second)
  );

  assign out_item[0] = out_first;
  assign out_item[1] = out_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_in_flight <= '0;
      for (int s = 0; s < 2; s++) begin
        closing_tag[s]  <= 1'b0;
        settle[s]       <= '0;
      end
    end else begin
      results_in_flight <= results_in_flight + 2'(start_root) - 2'(result_done);

      for (int s = 0; s < 2; s++) begin
        if (settle[s] != 2'd0) begin
          settle[s] <= settle[s] - 2'd1;
        end
        if ((pick_now && pick_stream == 1'(s)) || (token_now && run_head.stream == 1'(s))
            || (frame_end_emit && frame_end_stream == 1'(s))) begin
          settle[s] <= 2'd3;
        end
      end
      if (frame_end_emit) begin
        closing_tag[frame_end_stream] <= !closing_tag[frame_end_stream];
      end
    end
  end

  assign blob_valid = (out_count != 2'd0);
  assign blob_out   = out_item[0];

  // check queue bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(event_count + 3'(event_pushes) > 3'(EventDepth)))
        else $error("labeller: event queue overflow");
      assert (!(run_push && run_count == 3'(RunDepth) && !run_pop))
        else $error("labeller: run queue overflow");
      assert (!(label_push && label_count == 2'(LabelDepth) && !label_pop))
        else $error("labeller: label queue overflow");
      assert (!(out_push && out_count == 2'd2 && !out_take))
        else $error("labeller: output overrun");
      assert (!(ending_frames[0] == 8'd255 || ending_frames[1] == 8'd255))
        else $error("labeller: closing backlog of frames");
      assert (!(order_push && order_count == (OrderBits+1)'(OrderDepth) && !frame_end_emit))
        else $error("labeller: frame order overflow");
      assert (!(pix_in_line && window_count < 3'd2 && (fetch_index < fetch_limit || fetch_inflight != 2'd0)))
        else $error("labeller: previous-line window starved");
    end
  end

  logic unused;
  assign unused = ^{head_pixel, fetch_data[33:24+LabelBits], feature_rdata[127:96], mask_in.x,
                    read_record.pixels, event_second.merge, modify_in.y_max};

endmodule
