// Pixel input testbench
module tb_pix_in;
  import tld_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        pix_valid;
  logic [29:0] pix_data;
  logic        pix_stream;
  logic        pix_sol;
  logic        pix_eol;
  logic        pix_sof;
  logic        pix_eof;
  logic [1:0]  update_begun;
  raw_pixel_t  pixel_out;
  logic [1:0]  mark_error;
  logic [1:0]  frame_drop;
  logic [1:0]  frame_open;

  tld_pix_in dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_stream   (pix_stream),
    .pix_sol      (pix_sol),
    .pix_eol      (pix_eol),
    .pix_sof      (pix_sof),
    .pix_eof      (pix_eof),
    .update_begun (update_begun),
    .pixel_out    (pixel_out),
    .mark_error   (mark_error),
    .frame_drop   (frame_drop),
    .frame_open   (frame_open)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // reference model of the mark rules
  typedef struct {
    raw_pixel_t pixel;
    logic [1:0] error;
    logic [1:0] drop;
    logic [1:0] open;
  } expect_t;

  int   model_x [2];
  int   model_y [2];
  bit   model_line [2];
  bit   model_frame [2];
  int   model_last_end;
  int   model_cycle;
  int   model_waiting [2];

  expect_t expected [$];

  task automatic model_reset();
    for (int s = 0; s < 2; s++) begin
      model_x[s]     = 0;
      model_y[s]     = 0;
      model_line[s]  = 0;
      model_frame[s] = 0;
      model_waiting[s] = 0;
    end
    model_last_end = -100;
    expected.delete();
  endtask

  function automatic expect_t model_step(bit valid, bit stream, bit sol, bit eol, bit sof, bit eof, logic [29:0] data);
    expect_t result;
    int      s;
    bit      start;
    bit      finish;
    bit      taken_start;
    bit      error;
    s       = int'(stream);
    start   = sol || sof;
    finish  = eol || eof;
    result.pixel = '0;
    result.error = '0;
    result.drop  = '0;
    if (valid) begin
      taken_start = start && (sof || model_frame[s]);
      error = 0;
      if (start && model_line[s]) error = 1;
      if (!start && model_line[s] && model_x[s] >= LineMax) error = 1;
      if (finish && model_line[s] && !start && model_x[s] + 1 < 64) error = 1;
      if (finish && taken_start && !model_line[s]) error = 1;
      if (taken_start && !model_line[s] && ((model_cycle - model_last_end <= 16) || model_line[1-s])) error = 1;
      if (eof && !model_frame[s] && !sof) error = 1;
      if (taken_start && !sof && !model_line[s] && model_frame[s] && model_y[s] >= FrameMax) error = 1;
      if (finish) model_last_end = model_cycle;
      if (error) begin
        result.error[s] = 1'b1;
        if (model_frame[s]) begin
          result.pixel.abort  = 1'b1;
          result.pixel.stream = stream;
          result.pixel.eol    = model_line[s];
          model_last_end      = model_cycle;
        end
        model_line[s]  = 0;
        model_frame[s] = 0;
      end else if (taken_start && sof && !model_line[s] && model_waiting[s] == 15) begin
        // a refused frame start ends the open frame and starts nothing
        result.drop[s] = 1'b1;
        if (model_frame[s]) begin
          result.pixel.abort  = 1'b1;
          result.pixel.stream = stream;
        end
        model_frame[s] = 0;
      end else if (model_line[s] || taken_start) begin
        if (taken_start) begin
          model_x[s]     = 0;
          model_line[s]  = 1;
          model_frame[s] = 1;
          if (sof) begin
            model_y[s] = 0;
            model_waiting[s] = model_waiting[s] + 1;
          end
        end
        result.pixel.valid  = 1'b1;
        result.pixel.stream = stream;
        result.pixel.sol    = taken_start;
        result.pixel.sof    = taken_start && sof;
        result.pixel.eol    = finish;
        result.pixel.eof    = finish && eof;
        result.pixel.x      = 12'(model_x[s]);
        result.pixel.y      = 12'(model_y[s]);
        result.pixel.red    = data[29:20];
        result.pixel.green  = data[19:10];
        result.pixel.blue   = data[9:0];
        model_x[s] = model_x[s] + 1;
        if (finish) begin
          model_line[s] = 0;
          model_y[s]    = model_y[s] + 1;
          if (eof) model_frame[s] = 0;
        end
      end
    end
    result.open = {model_frame[1], model_frame[0]};
    model_cycle = model_cycle + 1;
    return result;
  endfunction

  // Frame ends taken by the tracker. The model counts one out before the pixel of the same
  // cycle, and the unit sees it two cycles later at update_begun, which its pixel checks
  // reach two cycles after the pins.
  bit       auto_release;
  int       release_rate;
  bit [1:0] release_next;
  bit [1:0] release_delay [2];
  int       release_count;

  task automatic release_frame(bit stream);
    release_next[stream] = 1'b1;
  endtask

  function automatic bit [1:0] model_release();
    bit [1:0] taken;
    for (int s = 0; s < 2; s++) begin
      taken[s] = release_next[s];
      if (auto_release && model_waiting[s] > int'(model_frame[s])) taken[s] = 1'b1;
      if (release_rate > 0 && $urandom_range(1, release_rate) == 1) taken[s] = 1'b1;
      if (model_waiting[s] == 0) taken[s] = 1'b0;
      if (taken[s]) begin
        model_waiting[s] = model_waiting[s] - 1;
        release_count = release_count + 1;
      end
    end
    release_next = '0;
    return taken;
  endfunction

  // drive one cycle and run the model on it
  int errors;
  int error_count [2];
  int abort_count;
  int pixel_count;
  int drop_count [2];

  task automatic cycle(bit valid, bit stream = 0, bit sol = 0, bit eol = 0, bit sof = 0, bit eof = 0);
    logic [29:0] data;
    bit   [1:0]  taken;
    data = 30'($urandom);
    @(negedge clk);
    taken            = model_release();
    update_begun     = release_delay[1];
    release_delay[1] = release_delay[0];
    release_delay[0] = taken;
    rst_n      = 1'b1;
    pix_valid  = valid;
    pix_stream = valid ? stream : 1'($urandom);
    pix_sol    = valid ? sol : 1'($urandom);
    pix_eol    = valid ? eol : 1'($urandom);
    pix_sof    = valid ? sof : 1'($urandom);
    pix_eof    = valid ? eof : 1'($urandom);
    pix_data   = data;
    expected.push_back(model_step(valid, stream, sol, eol, sof, eof, data));
  endtask

  task automatic idle(int cycles);
    for (int index = 0; index < cycles; index++) begin
      cycle(0);
    end
  endtask

  // send a line; holes puts pix_valid low inside it
  task automatic line(bit stream, int width, bit sof = 0, bit eof = 0, int holes = 0);
    for (int x = 0; x < width; x++) begin
      if (holes > 0 && x > 0 && $urandom_range(0, 7) == 0) begin
        idle($urandom_range(1, holes));
      end
      cycle(1, stream, x == 0, x == width - 1, sof && x == 0, eof && x == width - 1);
    end
  endtask

  task automatic frame(bit stream, int width, int lines, int gap = 16);
    for (int y = 0; y < lines; y++) begin
      line(stream, width, y == 0, y == lines - 1);
      idle(gap);
    end
  endtask

  // compare the unit with the model four cycles later
  always @(posedge clk) begin
    if (rst_n && expected.size() > 4) begin
      expect_t want;
      bit      bad;
      want = expected.pop_front();
      bad  = 0;
      if (pixel_out.valid !== want.pixel.valid || pixel_out.abort !== want.pixel.abort) bad = 1;
      if (want.pixel.valid && pixel_out !== want.pixel) bad = 1;
      if (want.pixel.abort && (pixel_out.eol !== want.pixel.eol || pixel_out.stream !== want.pixel.stream)) bad = 1;
      if (mark_error !== want.error || frame_open !== want.open || frame_drop !== want.drop) bad = 1;
      if (bad) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("FAIL pix_in at %0t: got %h err %b drop %b open %b, want %h err %b drop %b open %b", $time,
                   pixel_out, mark_error, frame_drop, frame_open, want.pixel, want.error, want.drop, want.open);
        end
      end
      if (frame_drop[0]) drop_count[0] = drop_count[0] + 1;
      if (frame_drop[1]) drop_count[1] = drop_count[1] + 1;
      if (mark_error[0]) error_count[0] = error_count[0] + 1;
      if (mark_error[1]) error_count[1] = error_count[1] + 1;
      if (pixel_out.abort) abort_count = abort_count + 1;
      if (pixel_out.valid) pixel_count = pixel_count + 1;
    end
  end

  // check the counts of one directed case
  task automatic expect_counts(string name, int main_errors, int tele_errors, int aborts, int pixels,
                               int main_drops = 0, int tele_drops = 0);
    idle(6);
    if (error_count[0] != main_errors || error_count[1] != tele_errors || abort_count != aborts || pixel_count != pixels
        || drop_count[0] != main_drops || drop_count[1] != tele_drops) begin
      errors = errors + 1;
      $display("FAIL %s: errors %0d/%0d aborts %0d pixels %0d drops %0d/%0d, want %0d/%0d %0d %0d %0d/%0d", name,
               error_count[0], error_count[1], abort_count, pixel_count, drop_count[0], drop_count[1],
               main_errors, tele_errors, aborts, pixels, main_drops, tele_drops);
    end else begin
      $display("pix_in: %s ok", name);
    end
    error_count[0] = 0;
    error_count[1] = 0;
    abort_count    = 0;
    pixel_count    = 0;
    drop_count[0]  = 0;
    drop_count[1]  = 0;
  endtask

  // fill a stream's wait count with frames of one line
  task automatic fill_waiting(bit stream, int frames);
    for (int index = 0; index < frames; index++) begin
      line(stream, 64, 1, 1);
      idle(16);
    end
  endtask

  // release the reset one cycle before the next driven cycle, or with it
  task automatic apply_reset(bit with_pixel = 0);
    @(negedge clk);
    rst_n        = 1'b0;
    pix_valid    = 1'b0;
    update_begun = '0;
    repeat (3) @(negedge clk);
    model_reset();
    release_next     = '0;
    release_delay[0] = '0;
    release_delay[1] = '0;
    model_cycle = 0;
    if (!with_pixel) begin
      @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  // random traffic with mark faults
  task automatic random_traffic(int lines);
    bit in_frame [2];
    int line_index [2];
    in_frame[0] = 0;
    in_frame[1] = 0;
    line_index[0] = 0;
    line_index[1] = 0;
    for (int index = 0; index < lines; index++) begin
      bit stream;
      int width;
      int fault;
      bit sof;
      bit eof;
      stream = 1'($urandom);
      width  = ($urandom_range(0, 9) == 0) ? $urandom_range(3800, 3845) : $urandom_range(60, 90);
      fault  = $urandom_range(0, 19);
      sof    = !in_frame[stream] || $urandom_range(0, 15) == 0;
      eof    = $urandom_range(0, 4) == 0;
      if (sof) line_index[stream] = 0;
      if (line_index[stream] >= 6) eof = 1;
      for (int x = 0; x < width; x++) begin
        bit sol_mark;
        bit eol_mark;
        if (x > 0 && $urandom_range(0, 15) == 0) idle($urandom_range(1, 3));
        sol_mark = (x == 0) || (fault == 1 && x == 20);
        eol_mark = (x == width - 1);
        if (fault == 2 && x == 30) begin
          cycle(1, !stream, $urandom_range(0, 1), 0, $urandom_range(0, 1), 0);
        end
        if (fault == 3 && x == 0) begin
          cycle(1, stream, 0, 0, 0, 1);
        end
        cycle(1, stream, sol_mark && !(fault == 4 && x == 0), eol_mark && !(fault == 5 && eof), sof && x == 0, eof && eol_mark);
      end
      if (fault == 6) begin
        cycle(1, stream, 0, 1, 0, $urandom_range(0, 1));
      end
      idle((fault == 7) ? $urandom_range(0, 16) : $urandom_range(16, 30));
      in_frame[stream] = !eof;
      line_index[stream] = line_index[stream] + 1;
    end
  endtask

  initial begin
    errors         = 0;
    error_count[0] = 0;
    error_count[1] = 0;
    abort_count    = 0;
    pixel_count    = 0;
    rst_n          = 1'b0;
    pix_valid      = 1'b0;
    pix_stream     = 1'b0;
    pix_sol        = 1'b0;
    pix_eol        = 1'b0;
    pix_sof        = 1'b0;
    pix_eof        = 1'b0;
    pix_data       = '0;
    update_begun   = '0;
    drop_count[0]  = 0;
    drop_count[1]  = 0;
    release_count  = 0;
    release_rate   = 0;
    auto_release   = 1'b1;
    model_cycle    = 0;
    apply_reset();

    // lines before the first sof are dropped
    line(0, 64);
    idle(16);
    line(1, 64, 0, 1);
    idle(16);
    expect_counts("no frame after reset, then eof without frame", 0, 1, 0, 0);

    frame(0, 64, 3);
    expect_counts("frame of three 64-pixel lines", 0, 0, 0, 192);

    line(1, 3840, 1, 0, 3);
    idle(16);
    line(1, 64, 0, 1);
    idle(16);
    expect_counts("3840-pixel line with holes", 0, 0, 0, 3904);

    // gap of exactly 16 and of 15
    line(0, 64, 1);
    idle(16);
    line(0, 64);
    idle(15);
    line(0, 64, 0, 1);
    idle(16);
    expect_counts("gap of 15 after 16, then eof of the lost frame", 2, 0, 1, 128);

    // long and short lines
    line(0, 64, 1);
    idle(16);
    line(0, 3845);
    idle(16);
    line(0, 64, 0, 1);
    idle(16);
    expect_counts("line of 3845", 2, 0, 1, 64 + 3840);

    line(1, 64, 1);
    idle(16);
    line(1, 63);
    idle(16);
    expect_counts("line of 63", 0, 1, 1, 64 + 62);

    line(1, 64, 1, 1);
    idle(16);
    line(1, 3840, 1, 1);
    idle(16);
    expect_counts("frames of one 64 and one 3840 line", 0, 0, 0, 3904);

    // sol and sof inside a line
    line(0, 64, 1);
    idle(16);
    for (int x = 0; x < 64; x++) cycle(1, 0, x == 0 || x == 10, x == 63);
    idle(16);
    expect_counts("sol inside a line", 1, 0, 1, 64 + 10);

    line(0, 64, 1);
    idle(16);
    for (int x = 0; x < 64; x++) cycle(1, 0, x == 0, x == 63, x == 10);
    idle(16);
    expect_counts("sof inside a line", 1, 0, 1, 64 + 10);

    // one-pixel sof line
    cycle(1, 1, 1, 1, 1, 0);
    idle(16);
    expect_counts("one-pixel frame line", 0, 1, 0, 0);

    // a sof between lines restarts the frame
    line(0, 64, 1);
    idle(16);
    line(0, 64, 1);
    idle(16);
    line(0, 64, 0, 1);
    idle(16);
    expect_counts("sof between lines", 0, 0, 0, 192);

    // the other stream inside an open line
    line(1, 64, 1);
    idle(16);
    for (int x = 0; x < 64; x++) begin
      cycle(1, 0, x == 0, x == 63, x == 0);
      if (x == 20) cycle(1, 1, 0, 0);
      if (x == 30) cycle(1, 1, 1, 0);
    end
    idle(16);
    line(1, 64, 1, 1);
    idle(16);
    expect_counts("tele pixels inside a main line", 0, 1, 1, 64 + 64 + 64);
    line(0, 64, 0, 1);
    idle(16);
    expect_counts("main frame goes on", 0, 0, 0, 64);

    // sof without sol and eof without eol count as both marks
    for (int x = 0; x < 64; x++) cycle(1, 0, 0, x == 63, x == 0);
    idle(16);
    for (int x = 0; x < 70; x++) cycle(1, 0, x == 0, 0, 0, x == 69);
    idle(16);
    expect_counts("sof without sol, eof without eol", 0, 0, 0, 134);

    // stray pixels between lines
    line(1, 64, 1);
    idle(5);
    cycle(1, 1);
    idle(16);
    line(1, 64, 0, 1);
    idle(16);
    expect_counts("stray pixel between lines", 0, 0, 0, 128);

    // frame height limit
    $display("pix_in: frame of 2160 lines");
    frame(0, 64, FrameMax);
    expect_counts("frame of 2160 lines", 0, 0, 0, 64 * FrameMax);
    for (int y = 0; y <= FrameMax; y++) begin
      line(0, 64, y == 0, y == FrameMax);
      idle(16);
    end
    expect_counts("frame of 2161 lines", 2, 0, 1, 64 * FrameMax);

    // reset in mid-frame
    line(0, 64, 1);
    idle(5);
    apply_reset();
    line(0, 64);
    idle(16);
    line(0, 64, 1, 1);
    idle(16);
    expect_counts("reset in mid-frame", 0, 0, 0, 128);

    line(1, 64, 1);
    idle(5);
    apply_reset(1);
    line(1, 64, 1, 1);
    idle(16);
    expect_counts("sof in the first cycle after reset", 0, 0, 0, 128);

    // frames refused while 15 wait for the tracker
    auto_release = 1'b0;
    apply_reset();
    fill_waiting(0, 15);
    line(0, 64, 1, 1);
    idle(16);
    expect_counts("sixteenth waiting frame refused, its eof without frame", 1, 0, 0, 15 * 64, 1, 0);

    fill_waiting(1, 15);
    line(1, 64, 1);
    idle(16);
    line(1, 64, 0, 1);
    idle(16);
    release_frame(0);
    idle(4);
    line(0, 64, 1, 1);
    idle(16);
    expect_counts("tele refused while main takes a frame", 0, 1, 0, 15 * 64 + 64, 0, 1);

    // a refused sof ends the open frame
    release_frame(1);
    idle(4);
    line(1, 64, 1);
    idle(16);
    line(1, 64, 1);
    idle(16);
    line(1, 64);
    idle(16);
    line(1, 64, 0, 1);
    idle(16);
    expect_counts("refused sof ends the open frame", 0, 1, 1, 64, 0, 1);

    // the count is read two cycles after the pins, without a bypass
    release_frame(1);
    line(1, 64, 1, 1);
    idle(16);
    expect_counts("frame end taken with the sof frees its place", 0, 0, 0, 64, 0, 0);
    cycle(1, 1, 1, 0, 1, 0);
    release_frame(1);
    line(1, 63, 0, 1);
    idle(16);
    expect_counts("frame end taken a cycle after the sof frees none", 0, 1, 0, 0, 0, 1);
    line(1, 64, 1, 1);
    idle(16);
    expect_counts("then the next frame is taken", 0, 0, 0, 64, 0, 0);

    apply_reset();
    line(0, 64, 1, 1);
    idle(16);
    line(1, 64, 1, 1);
    idle(16);
    expect_counts("reset clears the wait counts", 0, 0, 0, 128, 0, 0);

    // random traffic against the model, with frame ends taken at random
    $display("pix_in: random traffic");
    release_rate  = 5000;
    release_count = 0;
    random_traffic(3000);
    idle(20);
    $display("pix_in: random traffic gave %0d/%0d errors, %0d aborts, %0d pixels, %0d/%0d refused, %0d taken",
             error_count[0], error_count[1], abort_count, pixel_count, drop_count[0], drop_count[1], release_count);
    if (error_count[0] + error_count[1] < 100 || abort_count < 50) begin
      errors = errors + 1;
      $display("FAIL random traffic hit too few faults");
    end
    if (drop_count[0] < 5 || drop_count[1] < 5) begin
      errors = errors + 1;
      $display("FAIL random traffic refused too few frames");
    end

    if (errors == 0) begin
      $display("PASS tb_pix_in");
    end else begin
      $display("FAIL tb_pix_in: %0d errors", errors);
    end
    $finish;
  end

endmodule
