// Ephraim-TLD reference model
package tld_model_pkg;

  localparam int ModelChains = 10;
  localparam int ModelLineMax = 3840;
  localparam int ModelFrameMax = 2160;
  localparam int ModelLamps = 64;
  localparam int ModelRunLimit = 128;
  localparam int ModelLabelPool = 64;
  localparam int ModelStumps = 512;
  localparam int ModelScoreNone = -32768;
  localparam int ModelWaitLimit = 15;

  // An update whose frame sends no record is taken as begun this many cycles after the frame
  // ended, or after the last hold by lamp_ready or a cascade load that it met.
  localparam longint ModelQuietLatency = 20000;

  typedef struct {
    int x_min;
    int x_max;
    int y_min;
    int y_max;
  } model_box_t;

  // decoded working band
  typedef struct {
    int  strong_r_low;
    int  strong_r_high;
    int  strong_g_low;
    int  strong_g_high;
    int  weak_r_low;
    int  weak_r_high;
    int  weak_g_low;
    int  weak_g_high;
    int  min_width;
    int  max_width;
    int  min_height;
    int  max_height;
    int  luma_floor;
    bit  enable;
    bit  erosion;
  } model_band_t;

  typedef struct {
    int         chain;
    model_box_t box;
    int         strong_count;
  } model_candidate_t;

  // rows of a candidate's rectangle at its judgement
  typedef enum int {
    RowsHeld,
    RowsLost,
    RowsFree
  } rows_state_t;

  typedef struct {
    int start;
    int stop;
    int id;
    int strong_count;
  } model_run_t;

  // one expected lamp record
  typedef struct {
    int          lamp_id;
    bit [127:0]  data;
    model_box_t  box;
    bit          fresh;
    bit          matched;
  } model_record_t;

  typedef class tld_outcome;

  // records of one frame end of one stream
  class tld_record_group;
    int            stream;
    int            frame;
    bit            loose;
    bit            score_free;
    bit            frame_unknown;
    int            index;
    bit            optional;
    model_record_t records[$];
    int            freed_ids[$];
    int            extra_scores[$];
    tld_outcome    outcomes[$];
  endclass

  // pack one lamp record
  function automatic bit [127:0] pack_record(int stream, int lamp, int frame, model_box_t box,
                                             int chains, int state, int mean, int age,
                                             int score, bit seen);
    bit [127:0] data;
    data = '0;
    data[127]     = stream[0];
    data[126:121] = lamp[5:0];
    data[120:105] = frame[15:0];
    data[104:93]  = box.x_min[11:0];
    data[92:81]   = box.x_max[11:0];
    data[80:69]   = box.y_min[11:0];
    data[68:57]   = box.y_max[11:0];
    data[56:47]   = chains[9:0];
    data[46:45]   = state[1:0];
    data[44:37]   = mean[7:0];
    data[36:29]   = age[7:0];
    data[28:13]   = score[15:0];
    data[12]      = seen;
    return data;
  endfunction

  function automatic string record_text(bit [127:0] data);
    int score;
    score = $signed(data[28:13]);
    return $sformatf("stream %0d lamp %0d frame %0d box x %0d..%0d y %0d..%0d chains %03h state %0d mean %0d age %0d score %0d seen %0d reserved %03h",
                     data[127], data[126:121], data[120:105], data[104:93], data[92:81],
                     data[80:69], data[68:57], data[56:47], data[46:45], data[44:37],
                     data[36:29], score, data[12], data[11:0]);
  endfunction

  function automatic bit boxes_overlap(model_box_t a, model_box_t b);
    return !(a.x_max < b.x_min || b.x_max < a.x_min || a.y_max < b.y_min || b.y_max < a.y_min);
  endfunction

  function automatic model_box_t box_union(model_box_t a, model_box_t b);
    model_box_t u;
    u.x_min = (a.x_min < b.x_min) ? a.x_min : b.x_min;
    u.x_max = (a.x_max > b.x_max) ? a.x_max : b.x_max;
    u.y_min = (a.y_min < b.y_min) ? a.y_min : b.y_min;
    u.y_max = (a.y_max > b.y_max) ? a.y_max : b.y_max;
    return u;
  endfunction

  function automatic bit box_equal(model_box_t a, model_box_t b);
    return a.x_min == b.x_min && a.x_max == b.x_max && a.y_min == b.y_min && a.y_max == b.y_max;
  endfunction

  function automatic string box_text(model_box_t b);
    return $sformatf("x %0d..%0d y %0d..%0d", b.x_min, b.x_max, b.y_min, b.y_max);
  endfunction

  function automatic model_band_t decode_band(bit [31:0] words [4]);
    model_band_t band;
    band.strong_r_low  = words[0][7:0];
    band.strong_r_high = words[0][15:8];
    band.strong_g_low  = words[0][23:16];
    band.strong_g_high = words[0][31:24];
    band.weak_r_low    = words[1][7:0];
    band.weak_r_high   = words[1][15:8];
    band.weak_g_low    = words[1][23:16];
    band.weak_g_high   = words[1][31:24];
    band.min_width     = words[2][7:0];
    band.max_width     = words[2][15:8];
    band.min_height    = words[2][23:16];
    band.max_height    = words[2][31:24];
    band.luma_floor    = words[3][7:0];
    band.enable        = words[3][8];
    band.erosion       = words[3][9];
    return band;
  endfunction

  // one input line after the normalizer
  class tld_line;
    int length;
    int luma[];
    int chroma_r[];
    int chroma_g[];
  endclass

  // runs, labels and blobs of one chain and one stream
  class tld_labeller;
    int         chain;
    int         parent[$];
    int         x_min[$];
    int         x_max[$];
    int         y_min[$];
    int         y_max[$];
    int         pixels[$];
    int         strong_count[$];
    bit         flagged[$];
    bit         open[$];
    int         labels[$];
    model_run_t previous[$];
    int         pending_drop_x;
    int         open_labels;
    int         closing_labels [2];
    int         run_drops;
    bit         uncertain;
    model_band_t band;
    model_candidate_t closed[$];

    function new(int chain_index);
      chain = chain_index;
      run_drops = 0;
      closing_labels[0] = 0;
      closing_labels[1] = 0;
      open_labels = 0;
      start_frame();
    endfunction

    // drop every open label, as a frame start or an abort does
    function void start_frame();
      for (int id = 0; id < parent.size(); id++) begin
        if (open[id] && parent[id] == id) begin
          closing_labels[0] += labels[id];
        end
      end
      parent.delete();
      x_min.delete();
      x_max.delete();
      y_min.delete();
      y_max.delete();
      pixels.delete();
      strong_count.delete();
      flagged.delete();
      open.delete();
      labels.delete();
      previous.delete();
      pending_drop_x = -1;
      open_labels = 0;
      uncertain = 0;
      closed.delete();
    endfunction

    function int find(int id);
      while (parent[id] != id) begin
        id = parent[id];
      end
      return id;
    endfunction

    function int new_blob();
      int id;
      id = parent.size();
      parent.push_back(id);
      x_min.push_back(1 << 20);
      x_max.push_back(-1);
      y_min.push_back(1 << 20);
      y_max.push_back(-1);
      pixels.push_back(0);
      strong_count.push_back(0);
      flagged.push_back(0);
      open.push_back(1);
      labels.push_back(1);
      open_labels++;
      return id;
    endfunction

    // fold the absorbed root into the kept one
    function void merge(int keep, int absorbed);
      parent[absorbed] = keep;
      if (x_min[absorbed] < x_min[keep]) x_min[keep] = x_min[absorbed];
      if (x_max[absorbed] > x_max[keep]) x_max[keep] = x_max[absorbed];
      if (y_min[absorbed] < y_min[keep]) y_min[keep] = y_min[absorbed];
      if (y_max[absorbed] > y_max[keep]) y_max[keep] = y_max[absorbed];
      pixels[keep] += pixels[absorbed];
      strong_count[keep] += strong_count[absorbed];
      flagged[keep] |= flagged[absorbed];
      labels[keep] += labels[absorbed];
      open[absorbed] = 0;
    endfunction

    function void close_blob(int id);
      int width;
      int height;
      model_candidate_t candidate;
      open[id] = 0;
      open_labels -= labels[id];
      closing_labels[0] += labels[id];
      width = x_max[id] - x_min[id] + 1;
      height = y_max[id] - y_min[id] + 1;
      if (strong_count[id] >= 1 && !flagged[id] &&
          width >= band.min_width && width <= band.max_width &&
          height >= band.min_height && height <= band.max_height) begin
        candidate.chain = chain;
        candidate.box.x_min = x_min[id];
        candidate.box.x_max = x_max[id];
        candidate.box.y_min = y_min[id];
        candidate.box.y_max = y_max[id];
        candidate.strong_count = (strong_count[id] > 255) ? 255 : strong_count[id];
        closed.push_back(candidate);
      end
    endfunction

    // label one line of the labelled mask
    function void label_line(int y, bit mask [], bit strong_bits [], int length, int slot_cycles);
      model_run_t runs [$];
      model_run_t stored [$];
      int drop_x;
      int x;
      bit continued [int];

      // extract runs
      x = 0;
      while (x < length) begin
        if (mask[x]) begin
          model_run_t run;
          run.start = x;
          run.strong_count = 0;
          while (x < length && mask[x]) begin
            if (strong_bits[x]) run.strong_count++;
            x++;
          end
          run.stop = x - 1;
          run.id = -1;
          runs.push_back(run);
        end else begin
          x++;
        end
      end

      // connect runs to the previous line and store them
      drop_x = -1;
      foreach (runs[index]) begin
        model_run_t run;
        int root;
        run = runs[index];
        if (stored.size() >= ModelRunLimit) begin
          run_drops++;
          if (drop_x < 0) drop_x = run.start;
          continue;
        end
        root = -1;
        foreach (previous[p]) begin
          if (run.start <= previous[p].stop + 1 && run.stop >= previous[p].start - 1) begin
            int other;
            other = find(previous[p].id);
            if (root < 0) begin
              root = other;
            end else if (other != root) begin
              if (other < root) begin
                merge(other, root);
                root = other;
              end else begin
                merge(root, other);
              end
            end
          end
        end
        if (root < 0) begin
          int free_now;
          int free_late;
          free_late = ModelLabelPool - open_labels;
          free_now = free_late - closing_labels[0] - closing_labels[1];
          if (free_late <= 0) begin
            run_drops++;
            if (drop_x < 0) drop_x = run.start;
            continue;
          end
          if (free_now <= 0) begin
            uncertain = 1;
          end
          root = new_blob();
        end
        if (run.start < x_min[root]) x_min[root] = run.start;
        if (run.stop > x_max[root]) x_max[root] = run.stop;
        if (y < y_min[root]) y_min[root] = y;
        if (y > y_max[root]) y_max[root] = y;
        pixels[root] += run.stop - run.start + 1;
        strong_count[root] += run.strong_count;
        run.id = root;
        stored.push_back(run);
      end

      // an update queue that cannot keep up loses updates
      if (2 * stored.size() > slot_cycles) begin
        uncertain = 1;
      end

      // flag blobs next to dropped runs
      foreach (stored[index]) begin
        if (pending_drop_x >= 0 && stored[index].stop >= pending_drop_x - 1) begin
          flagged[find(stored[index].id)] = 1;
        end
        if (drop_x >= 0 && stored[index].stop >= drop_x - 1) begin
          flagged[find(stored[index].id)] = 1;
        end
      end
      pending_drop_x = drop_x;

      // close roots that this line did not continue
      closing_labels[1] = closing_labels[0];
      closing_labels[0] = 0;
      foreach (stored[index]) begin
        continued[find(stored[index].id)] = 1;
      end
      foreach (previous[p]) begin
        int root;
        root = find(previous[p].id);
        if (!continued.exists(root) && open[root]) begin
          close_blob(root);
        end
      end
      previous = stored;
    endfunction

    // close every open blob at the end of the frame
    function void end_frame();
      for (int id = 0; id < parent.size(); id++) begin
        if (open[id] && parent[id] == id) begin
          close_blob(id);
        end
      end
      previous.delete();
      pending_drop_x = -1;
    endfunction

    // forget the labels of the previous frame once they were read
    function void settle();
      closing_labels[0] = 0;
      closing_labels[1] = 0;
    endfunction
  endclass

  // lamps of one stream
  class tld_tracker_model;
    int         stream;
    bit         live [ModelLamps];
    int         lamp_id [ModelLamps];
    model_box_t box [ModelLamps];
    int         mean [ModelLamps];
    int         state [ModelLamps];
    int         flash_count [ModelLamps];
    int         age [ModelLamps];
    int         unseen [ModelLamps];
    bit         seen [ModelLamps];
    int         chains [ModelLamps];
    int         score [ModelLamps];
    int         next_id;
    int         track_drops;
    int         corrupt;

    function new(int stream_index);
      stream = stream_index;
      next_id = 0;
      track_drops = 0;
      corrupt = 0;
      clear();
    endfunction

    function void clear();
      for (int lamp = 0; lamp < ModelLamps; lamp++) begin
        live[lamp] = 0;
      end
    endfunction

    function void copy_from(tld_tracker_model other);
      live = other.live;
      lamp_id = other.lamp_id;
      box = other.box;
      mean = other.mean;
      state = other.state;
      flash_count = other.flash_count;
      age = other.age;
      unseen = other.unseen;
      seen = other.seen;
      chains = other.chains;
      score = other.score;
      next_id = other.next_id;
      track_drops = other.track_drops;
      corrupt = other.corrupt;
    endfunction

    // join or allocate one judged candidate
    function void candidate(model_box_t cand_box, int chain, bit verified, int cand_score);
      int best;
      int best_distance;
      best = -1;
      best_distance = 0;
      for (int lamp = 0; lamp < ModelLamps; lamp++) begin
        if (live[lamp] && boxes_overlap(cand_box, box[lamp])) begin
          int distance;
          int dx;
          int dy;
          dx = (cand_box.x_min + cand_box.x_max) - (box[lamp].x_min + box[lamp].x_max);
          dy = (cand_box.y_min + cand_box.y_max) - (box[lamp].y_min + box[lamp].y_max);
          distance = ((dx < 0) ? -dx : dx) + ((dy < 0) ? -dy : dy);
          if (best < 0 || distance < best_distance) begin
            best = lamp;
            best_distance = distance;
          end
        end
      end
      if (best >= 0) begin
        if (verified) begin
          if (!seen[best]) begin
            box[best] = cand_box;
          end else begin
            box[best] = box_union(box[best], cand_box);
          end
          if (cand_score > score[best]) score[best] = cand_score;
        end
        seen[best] = 1;
        chains[best] |= 1 << chain;
        return;
      end
      if (!verified) return;
      for (int lamp = 0; lamp < ModelLamps; lamp++) begin
        if (!live[lamp]) begin
          live[lamp] = 1;
          lamp_id[lamp] = next_id;
          next_id++;
          box[lamp] = cand_box;
          mean[lamp] = 255;
          state[lamp] = 1;
          flash_count[lamp] = 0;
          age[lamp] = 0;
          unseen[lamp] = 0;
          seen[lamp] = 1;
          chains[lamp] = 1 << chain;
          score[lamp] = cand_score;
          return;
        end
      end
      track_drops++;
    endfunction

    // frame update and records
    function void frame_update(int frame, bit [31:0] config_word, bit [31:0] thresh_word,
                               tld_record_group group);
      int shift;
      int flash_frames;
      int unseen_limit;
      int on_level;
      int off_level;
      int flash_low;
      int flash_high;
      shift = config_word[2:0];
      flash_frames = config_word[7:4];
      unseen_limit = config_word[15:8];
      on_level = thresh_word[7:0];
      off_level = thresh_word[15:8];
      flash_low = thresh_word[23:16];
      flash_high = thresh_word[31:24];
      for (int lamp = 0; lamp < ModelLamps; lamp++) begin
        int presence;
        model_record_t record;
        if (!live[lamp]) continue;
        presence = seen[lamp] ? 255 : 0;
        mean[lamp] = mean[lamp] + ((presence - mean[lamp]) >>> shift);
        if (seen[lamp]) begin
          unseen[lamp] = 0;
        end else if (unseen[lamp] < 255) begin
          unseen[lamp]++;
        end
        if (unseen[lamp] > unseen_limit) begin
          live[lamp] = 0;
          group.freed_ids.push_back(lamp_id[lamp]);
          continue;
        end
        if (mean[lamp] >= flash_low && mean[lamp] <= flash_high) begin
          if (flash_count[lamp] < 15) flash_count[lamp]++;
        end else begin
          flash_count[lamp] = 0;
        end
        if (flash_frames != 0 && flash_count[lamp] >= flash_frames) begin
          state[lamp] = 2;
        end else if (mean[lamp] >= on_level) begin
          state[lamp] = 1;
        end else if (mean[lamp] <= off_level) begin
          state[lamp] = 0;
        end
        record.lamp_id = lamp_id[lamp];
        record.box = box[lamp];
        record.fresh = (age[lamp] == 0);
        record.matched = 0;
        record.data = pack_record(stream, lamp, frame, box[lamp], chains[lamp], state[lamp],
                                  mean[lamp] + corrupt, age[lamp], score[lamp], seen[lamp]);
        group.records.push_back(record);
        if (age[lamp] < 255) age[lamp]++;
        seen[lamp] = 0;
        chains[lamp] = 0;
        score[lamp] = ModelScoreNone;
      end
    endfunction

    // lamps as text for the order check
    function string signature();
      string text;
      text = "";
      for (int lamp = 0; lamp < ModelLamps; lamp++) begin
        if (!live[lamp]) continue;
        text = {text, $sformatf("[%s c%0h s%0d e%0d]", box_text(box[lamp]), chains[lamp],
                                score[lamp], seen[lamp])};
      end
      return text;
    endfunction

    // every lamp's state, for telling outcomes apart
    function string state_text();
      string text;
      text = $sformatf("next %0d drops %0d", next_id, track_drops);
      for (int lamp = 0; lamp < ModelLamps; lamp++) begin
        if (!live[lamp]) continue;
        text = {text, $sformatf(" [%0d id %0d %s m%0d s%0d f%0d a%0d u%0d]", lamp, lamp_id[lamp],
                                box_text(box[lamp]), mean[lamp], state[lamp], flash_count[lamp], age[lamp],
                                unseen[lamp])};
      end
      return text;
    endfunction

    // lamps without their scores, for telling verdicts apart
    function string verdict_signature();
      string text;
      text = $sformatf("next %0d drops %0d", next_id, track_drops);
      for (int lamp = 0; lamp < ModelLamps; lamp++) begin
        if (!live[lamp]) continue;
        text = {text, $sformatf(" [%0d %s c%0h e%0d]", lamp, box_text(box[lamp]), chains[lamp], seen[lamp])};
      end
      return text;
    endfunction

    function string sorted_signature();
      string items [$];
      string text;
      for (int lamp = 0; lamp < ModelLamps; lamp++) begin
        if (!live[lamp]) continue;
        items.push_back($sformatf("[%s c%0h s%0d e%0d]", box_text(box[lamp]), chains[lamp],
                                  score[lamp], seen[lamp]));
      end
      items.sort();
      text = "";
      foreach (items[i]) text = {text, items[i]};
      return text;
    endfunction
  endclass

  // one allowed outcome of a frame whose verdicts are partly free
  class tld_outcome;
    model_record_t    records[$];
    int               freed_ids[$];
    tld_tracker_model tracker;
    int               unverified_low;
    int               unverified_high;
    string            record_key;
    string            key;
  endclass

  // a finished frame of one stream, judged when its records are needed
  class tld_frame_record;
    int               stream;
    int               frame;
    tld_line          lines [$];
    int               first_width;
    model_candidate_t candidates [$];
    bit               loose;
    bit               frame_unknown;
    longint           sof_cycle;
    longint           eof_cycle;
    int               first_row;
    int               complete_rows;
    int               sof_index;
    int               index;
    bit               optional;
    bit               by_eof;
    int               strip_cache [int];

    // strip pixel of the frame
    function int strip_pixel(int column, int row);
      int sum;
      int key;
      key = row * 1024 + column;
      if (strip_cache.exists(key)) return strip_cache[key];
      sum = 0;
      for (int y = 4 * row; y < 4 * row + 4 && y < lines.size(); y++) begin
        for (int x = 4 * column; x < 4 * column + 4 && x < lines[y].length; x++) begin
          sum += lines[y].luma[x];
        end
      end
      strip_cache[key] = sum / 64;
      return sum / 64;
    endfunction
  endclass

  // cascade in effect from a cycle on
  class tld_cascade_version;
    bit [63:0] stumps [ModelStumps];
    int        length;
    longint    from_cycle;
  endclass

  // state of one stream at the input
  class tld_stream_model;
    bit        frame_open;
    bit        line_open;
    bit        waiting;
    int        x;
    int        y;
    int        frames_started;
    int        frame_ends;
    bit        frame_loose;
    bit        frame_unknown;
    bit        stream_loose;
    int        quiet_frames;
    longint    sof_cycle;
    longint    row_cycles [$];
    longint    sof_cycles [$];
    int        first_row;
    tld_line   lines [$];
    int        luma_now [ModelLineMax];
    int        red_now [ModelLineMax];
    int        green_now [ModelLineMax];
    model_candidate_t candidates [$];
    tld_frame_record  pending [$];
    bit        unresolved;

    // frames taken since reset, until the tracker begins the update of their ends
    longint    taken_ends [$];
    int        begun;
    bit        frame_optional;
    int        offered;
    int        frame_drops;
    int        optional_open;
    bit        budget_known;
    int        optional_budget;
    int        refused_before;
    bit        mark_errors_unknown;
  endclass

  // the whole block
  class tld_model;
    int               chains;
    bit               verbose;

    // registers
    bit [31:0]        band_staged [ModelChains][4];
    bit               commit_pending [ModelChains];
    bit               commit_taken [ModelChains][2];
    model_band_t      working [ModelChains][2];
    bit [31:0]        track_config;
    bit [31:0]        track_thresh;
    bit [31:0]        verify_rect;
    bit               cascade_load;
    int               cascade_length;
    bit [63:0]        stumps [ModelStumps];
    bit [31:0]        stump_staging;
    tld_cascade_version versions [$];

    // windows in which lamp_ready held the tracker
    longint           stall_begin [$];
    longint           stall_end [$];

    // windows of cascade load, from the acknowledge that set it to the one that cleared it, and
    // the cycle in which the host asked for it
    longint           load_begin [$];
    longint           load_end [$];
    longint           load_request [$];

    // counters
    int               mark_errors [2];
    int               unverified;
    int               unverified_spread;
    bit               counters_unknown;

    tld_stream_model  streams [2];
    tld_labeller      labellers [ModelChains][2];
    tld_tracker_model trackers [2];
    tld_record_group  groups [2][$];
    longint           last_eol_cycle;
    longint           last_sof_cycle [2];
    longint           now;

    // verdict statistics for the report
    int               verified_count;
    int               rejected_count;
    int               candidate_count;
    int               record_count;

    function new(int chain_count);
      chains = chain_count;
      verbose = 0;
      now = 0;
      verified_count = 0;
      rejected_count = 0;
      candidate_count = 0;
      record_count = 0;
      for (int i = 0; i < ModelStumps; i++) begin
        stumps[i] = '0;
      end
      stump_staging = '0;
      for (int s = 0; s < 2; s++) begin
        streams[s] = new();
        trackers[s] = new(s);
        for (int k = 0; k < ModelChains; k++) begin
          labellers[k][s] = new(k);
        end
      end
      core_reset(0);
    endfunction

    function void new_version(longint cycle);
      tld_cascade_version version;
      version = new();
      version.stumps = stumps;
      version.length = cascade_length;
      version.from_cycle = cycle;
      versions.push_back(version);
    endfunction

    // clear the core's control state; the cascade words stay
    function void core_reset(longint cycle);
      for (int k = 0; k < ModelChains; k++) begin
        for (int w = 0; w < 4; w++) begin
          band_staged[k][w] = '0;
        end
        commit_pending[k] = 0;
        for (int s = 0; s < 2; s++) begin
          bit [31:0] zero [4];
          zero = '{default: '0};
          working[k][s] = decode_band(zero);
          labellers[k][s].start_frame();
          labellers[k][s].settle();
          labellers[k][s].run_drops = 0;
        end
      end
      track_config = 32'h0000_0802;
      track_thresh = 32'hC040_4080;
      verify_rect = '0;
      cascade_load = 0;
      cascade_length = 0;
      versions.delete();
      new_version(cycle);
      stall_begin.delete();
      stall_end.delete();
      if (load_end.size() != 0 && load_end[load_end.size() - 1] > cycle) begin
        load_end[load_end.size() - 1] = cycle;
      end
      for (int s = 0; s < 2; s++) begin
        streams[s].frame_open = 0;
        streams[s].line_open = 0;
        streams[s].waiting = 1;
        streams[s].frame_ends = 0;
        streams[s].frames_started = 0;
        streams[s].frame_loose = 0;
        streams[s].frame_unknown = 0;
        streams[s].stream_loose = 0;
        streams[s].quiet_frames = 0;
        streams[s].lines.delete();
        streams[s].row_cycles.delete();
        streams[s].sof_cycles.delete();
        streams[s].candidates.delete();
        streams[s].pending.delete();
        streams[s].unresolved = 0;
        streams[s].taken_ends.delete();
        streams[s].begun = 0;
        streams[s].frame_optional = 0;
        streams[s].offered = 0;
        streams[s].frame_drops = 0;
        streams[s].optional_open = 0;
        streams[s].budget_known = 0;
        streams[s].optional_budget = 0;
        streams[s].refused_before = 0;
        streams[s].mark_errors_unknown = 0;
        trackers[s].clear();
        trackers[s].track_drops = 0;
        groups[s].delete();
        mark_errors[s] = 0;
        last_sof_cycle[s] = -1000000;
      end
      unverified = 0;
      unverified_spread = 0;
      counters_unknown = 0;
      last_eol_cycle = -1000000;
    endfunction

    // register write, in the order in which the core performs it
    function void reg_write(longint cycle, bit [15:0] address, bit [31:0] data, longint request = -1);
      now = cycle;
      if (address == 16'h0001) begin
        if (!data[0] && cascade_load) begin
          new_version(cycle);
          load_end[load_end.size() - 1] = cycle;
        end
        if (data[0] && !cascade_load) begin
          load_begin.push_back(cycle);
          load_end.push_back(64'h7FFF_FFFF_FFFF_FFFF);
          load_request.push_back((request >= 0) ? request : cycle);
        end
        cascade_load = data[0];
      end else if (address == 16'h0010) begin
        track_config = data & 32'h0000_FFF7;
      end else if (address == 16'h0011) begin
        track_thresh = data;
      end else if (address == 16'h0012) begin
        verify_rect = data & 32'h3F;
      end else if (address == 16'h0013) begin
        if (cascade_load) cascade_length = data[9:0];
      end else if (address >= 16'h0100 && address < 16'h0100 + 16 * chains && address[3:0] < 4) begin
        int k;
        k = (address - 16'h0100) >> 4;
        if (address[3:0] == 3) begin
          band_staged[k][3] = data & 32'h0000_03FF;
          if (data[31]) begin
            commit_pending[k] = 1;
            commit_taken[k][0] = 0;
            commit_taken[k][1] = 0;
          end
        end else begin
          band_staged[k][address[3:0]] = data;
        end
      end else if (address >= 16'h1000 && address < 16'h1400) begin
        if (cascade_load) begin
          int index;
          index = (address - 16'h1000) >> 1;
          if (!address[0]) begin
            stump_staging = data;
          end else begin
            stumps[index] = {data, stump_staging};
          end
        end
      end
    endfunction

    function bit [15:0] saturate16(int value);
      return (value > 65535) ? 16'hFFFF : value[15:0];
    endfunction

    // bounds of UNVERIFIED; returns 0 when they are not known
    function bit unverified_range(output int low, output int high);
      low = unverified;
      high = unverified + unverified_spread;
      if (high > 65535) high = 65535;
      if (low > 65535) low = 65535;
      return !counters_unknown && !streams[0].unresolved && !streams[1].unresolved;
    endfunction

    // expected read data; returns 0 when the value is free
    function bit reg_read(bit [15:0] address, output bit [31:0] data);
      data = '0;
      case (address)
        16'h0000: data = {24'h7E1D00, 8'(chains)};
        16'h0001: data = {31'b0, cascade_load};
        16'h0002: return 0;
        16'h0003: begin
          for (int s = 0; s < 2; s++) begin
            if (streams[s].optional_open != 0 || streams[s].mark_errors_unknown) return 0;
          end
          data = {saturate16(mark_errors[1]), saturate16(mark_errors[0])};
        end
        16'h0004: begin
          if (counters_unknown) return 0;
          data = 0;
        end
        16'h0005: begin
          if (counters_unknown) return 0;
          data = {16'b0, saturate16(run_drops())};
        end
        16'h0006: begin
          int low;
          int high;
          if (!unverified_range(low, high) || low != high) return 0;
          data = {16'b0, saturate16(low)};
        end
        16'h0007: begin
          if (counters_unknown) return 0;
          data = {16'b0, saturate16(trackers[0].track_drops + trackers[1].track_drops)};
        end
        16'h0008: begin
          if (streams[0].optional_open != 0 || streams[1].optional_open != 0) return 0;
          data = {saturate16(streams[1].frame_drops), saturate16(streams[0].frame_drops)};
        end
        16'h0010: data = track_config;
        16'h0011: data = track_thresh;
        16'h0012: data = verify_rect;
        16'h0013: data = cascade_length;
        default: begin
          if (address >= 16'h0100 && address < 16'h0100 + 16 * chains && address[3:0] < 4) begin
            int k;
            k = (address - 16'h0100) >> 4;
            data = band_staged[k][address[3:0]];
            if (address[3:0] == 3) data[31] = commit_pending[k];
          end else if (address >= 16'h1000 && address < 16'h1400) begin
            if (cascade_load) begin
              int index;
              index = (address - 16'h1000) >> 1;
              data = address[0] ? stumps[index][63:32] : stumps[index][31:0];
            end
          end
        end
      endcase
      return 1;
    endfunction

    // normalizer
    function void normalize(bit [29:0] rgb, output int luma, output int red, output int green);
      int r;
      int g;
      int b;
      int sum;
      r = rgb[29:20];
      g = rgb[19:10];
      b = rgb[9:0];
      sum = r + g + b;
      luma = (77 * r + 150 * g + 29 * b) / 256;
      if (sum == 0) begin
        red = 0;
        green = 0;
      end else begin
        red = (256 * r) / sum;
        green = (256 * g) / sum;
        if (red > 255) red = 255;
        if (green > 255) green = 255;
      end
    endfunction

    function void mark_error(int s);
      tld_stream_model st;
      st = streams[s];
      mark_errors[s]++;
      if (st.frame_open) begin
        abandon_frame(s);
      end
      st.frame_open = 0;
      st.line_open = 0;
      st.waiting = 1;
    endfunction

    // a frame that ends without pix_eof keeps only the blobs that had closed
    function void abandon_frame(int s);
      tld_stream_model st;
      st = streams[s];
      for (int k = 0; k < chains; k++) begin
        if (working[k][s].enable) begin
          foreach (labellers[k][s].closed[i]) st.candidates.push_back(labellers[k][s].closed[i]);
          labellers[k][s].closed.delete();
        end
        labellers[k][s].start_frame();
      end
      st.frame_unknown = 1;
      if (st.candidates.size() != 0) begin
        st.frame_loose = 1;
      end
      capture_frame(s);
      st.frame_open = 0;
    endfunction

    function void start_frame(int s, longint cycle);
      tld_stream_model st;
      bit optional;
      st = streams[s];

      // A pix_sof that may find 15 frames waiting may also be refused. The model takes the frame
      // either way and leaves its existence to the records that follow.
      st.offered++;
      optional = waiting_high(s, cycle) >= ModelWaitLimit;
      if (optional) begin
        st.optional_open++;
        st.budget_known = 0;
        if (verbose) begin
          $display("model: stream %0d pix_sof at cycle %0d may be refused, %0d frames may wait", s,
                   cycle, waiting_high(s, cycle));
        end
      end

      if (st.frame_open) begin
        abandon_frame(s);
      end
      st.taken_ends.push_back(-1);
      st.frame_optional = optional;
      for (int k = 0; k < chains; k++) begin
        if (commit_pending[k] && !commit_taken[k][s]) begin
          working[k][s] = decode_band(band_staged[k]);
          commit_taken[k][s] = 1;
          if (commit_taken[k][0] && commit_taken[k][1]) begin
            commit_pending[k] = 0;
          end
        end
        labellers[k][s].start_frame();
        labellers[k][s].band = working[k][s];
      end
      st.frame_open = 1;
      st.waiting = 0;
      st.y = 0;
      st.lines.delete();
      st.candidates.delete();
      st.frame_loose = 0;
      st.frames_started++;
      st.sof_cycle = cycle;
      st.sof_cycles.push_back(cycle);
      st.first_row = st.row_cycles.size();
      last_sof_cycle[s] = cycle;
    endfunction

    // frames of a stream that may still wait for the tracker at a cycle, the open one included
    // An update has surely begun once a record of its frame or a later one of the stream has
    // arrived, or some time after a frame that sends no record, if nothing held the block.
    function int waiting_high(int s, longint cycle);
      tld_stream_model st;
      st = streams[s];
      while (st.begun < st.taken_ends.size()) begin
        longint free_from;
        free_from = st.taken_ends[st.begun];
        if (free_from < 0) break;
        foreach (stall_begin[i]) begin
          if (stall_begin[i] <= cycle && stall_end[i] >= free_from) free_from = stall_end[i];
        end
        foreach (load_begin[i]) begin
          if (load_begin[i] <= cycle && load_end[i] >= free_from) free_from = load_end[i];
        end
        if (cycle - free_from < ModelQuietLatency) break;
        st.begun++;
      end
      return st.taken_ends.size() - st.begun;
    endfunction

    // the records of a taken frame arrived, so its update and every earlier one began
    function void note_begun(int s, int index);
      if (index + 1 > streams[s].begun) streams[s].begun = index + 1;
    endfunction

    // settle frames that the bound left open, once the records or FRAME_DROPS tell
    // A refused frame's pix_eof finds no open frame, which is a mark error.
    function void resolve_optional(int s, int refused, int taken);
      tld_stream_model st;
      st = streams[s];
      st.optional_open -= refused + taken;
      if (st.budget_known) st.optional_budget -= taken;
      st.frame_drops += refused;
      mark_errors[s] += refused;
      if (verbose || refused + taken > 1) begin
        $display("model: stream %0d took %0d and refused %0d of the frames that the bound left open, %0d still open",
                 s, taken, refused, st.optional_open);
      end
    endfunction

    // FRAME_DROPS of a stream read once no frame of it can be refused any more, which tells how
    // many of the open frames were taken; returns 0 if the value is outside the bounds
    function bit learn_frame_drops(int s, int value);
      tld_stream_model st;
      int refused;
      st = streams[s];
      refused = value - st.frame_drops;
      if (refused < 0 || refused > st.optional_open) return 0;
      st.budget_known = 1;
      st.optional_budget = st.optional_open - refused;
      return 1;
    endfunction

    // bounds of FRAME_DROPS of a stream
    function void frame_drops_range(int s, output int low, output int high);
      low = streams[s].frame_drops;
      high = low + streams[s].optional_open;
    endfunction

    // one pixel as the bench drives it
    function void pixel(longint cycle, int s, bit [29:0] rgb, bit sol, bit eol, bit sof, bit eof);
      tld_stream_model st;
      now = cycle;
      st = streams[s];
      if (sol) begin
        if (st.line_open) begin
          mark_error(s);
          return;
        end
        if (sof) begin
          if (cycle - last_eol_cycle - 1 < 16) begin
            mark_error(s);
            return;
          end
          start_frame(s, cycle);
        end else begin
          if (!st.frame_open) return;
          if (cycle - last_eol_cycle - 1 < 16) begin
            mark_error(s);
            return;
          end
          if (st.y + 1 >= ModelFrameMax) begin
            mark_error(s);
            return;
          end
          st.y++;
        end
        st.line_open = 1;
        st.x = 0;
      end else begin
        if (!st.line_open) begin
          if (eof && !st.frame_open) mark_error(s);
          return;
        end
        st.x++;
        if (st.x >= ModelLineMax) begin
          mark_error(s);
          return;
        end
      end
      if (eol && st.x + 1 < 64) begin
        mark_error(s);
        return;
      end
      if (eof && !st.frame_open) begin
        mark_error(s);
        return;
      end
      normalize(rgb, st.luma_now[st.x], st.red_now[st.x], st.green_now[st.x]);
      if (eol) begin
        st.line_open = 0;
        last_eol_cycle = cycle;
        end_line(s, st.x + 1, eof);
      end
    endfunction

    // threshold, erode and label one finished line
    function void end_line(int s, int length, bit last);
      tld_stream_model st;
      tld_line line;
      int y;
      st = streams[s];
      line = new();
      line.length = length;
      line.luma = new[length];
      line.chroma_r = new[length];
      line.chroma_g = new[length];
      for (int x = 0; x < length; x++) begin
        line.luma[x] = st.luma_now[x];
        line.chroma_r[x] = st.red_now[x];
        line.chroma_g[x] = st.green_now[x];
      end
      st.lines.push_back(line);
      y = st.y;

      // a strip row completes with its fourth line or with pix_eof
      if (y % 4 == 3 || last) st.row_cycles.push_back(now);

      for (int k = 0; k < chains; k++) begin
        model_band_t band;
        band = working[k][s];
        if (!band.enable) continue;
        if (!band.erosion) begin
          bit weak_bits [];
          bit strong_bits [];
          masks(band, line, weak_bits, strong_bits);
          labellers[k][s].label_line(y, weak_bits, strong_bits, length, length + 16);
        end else if (y >= 1) begin
          bit weak_lines [3][];
          bit strong_mid [];
          bit scratch [];
          bit eroded [];
          int mid_length;
          mid_length = st.lines[y - 1].length;
          if (y >= 2) masks(band, st.lines[y - 2], weak_lines[0], scratch);
          masks(band, st.lines[y - 1], weak_lines[1], strong_mid);
          masks(band, line, weak_lines[2], scratch);
          eroded = new[mid_length];
          for (int x = 0; x < mid_length; x++) begin
            bit all;
            all = (y >= 2);
            for (int row = 0; row < 3 && all; row++) begin
              for (int dx = -1; dx <= 1; dx++) begin
                int px;
                px = x + dx;
                if (px < 0 || px >= weak_lines[row].size()) begin
                  all = 0;
                end else if (!weak_lines[row][px]) begin
                  all = 0;
                end
              end
            end
            eroded[x] = all;
            if (!all) strong_mid[x] = 0;
          end
          labellers[k][s].label_line(y - 1, eroded, strong_mid, mid_length, length + 16);
        end
      end

      if (last) begin
        for (int k = 0; k < chains; k++) begin
          if (!working[k][s].enable) continue;
          labellers[k][s].end_frame();
        end
      end
      for (int k = 0; k < chains; k++) begin
        foreach (labellers[k][s].closed[i]) st.candidates.push_back(labellers[k][s].closed[i]);
        labellers[k][s].closed.delete();
      end
      if (last) begin
        capture_frame(s);
        st.frame_open = 0;
      end
    endfunction

    function void masks(model_band_t band, tld_line line, output bit weak_bits [], output bit strong_bits []);
      weak_bits = new[line.length];
      strong_bits = new[line.length];
      for (int x = 0; x < line.length; x++) begin
        int r;
        int g;
        bit bright;
        r = line.chroma_r[x];
        g = line.chroma_g[x];
        bright = (line.luma[x] / 4) >= band.luma_floor;
        strong_bits[x] = bright && r >= band.strong_r_low && r <= band.strong_r_high &&
                    g >= band.strong_g_low && g <= band.strong_g_high;
        weak_bits[x] = strong_bits[x] || (bright && r >= band.weak_r_low && r <= band.weak_r_high &&
                                g >= band.weak_g_low && g <= band.weak_g_high);
      end
    endfunction

    // verifier rectangle in strip pixels of the candidate's frame
    function void rectangle(tld_frame_record fr, model_box_t box, output int c0, output int c1,
                            output int r0, output int r1, output bit clipped);
      int bx0, bx1, by0, by1, w, h;
      int above, below, beside;
      int cmax, rmax;
      bx0 = box.x_min / 4;
      bx1 = box.x_max / 4;
      by0 = box.y_min / 4;
      by1 = box.y_max / 4;
      w = bx1 - bx0 + 1;
      h = by1 - by0 + 1;
      above = verify_rect[1:0];
      below = verify_rect[3:2];
      beside = verify_rect[5:4];
      cmax = (fr.first_width - 1) / 4;
      rmax = fr.complete_rows - 1;
      c0 = bx0 - beside * w;
      if (c0 < 0) c0 = 0;
      c1 = bx1 + beside * w;
      if (c1 > cmax) c1 = cmax;
      r0 = by0 - above * h;
      if (r0 < 0) r0 = 0;
      r1 = by1 + below * h;
      clipped = (r1 > rmax);
      if (r1 > rmax) r1 = rmax;
    endfunction

    // whether the verifier can have found the rectangle's rows held
    // The candidate cannot be judged before the last row of its rectangle is complete (or, when
    // the frame's end clips the rectangle, before that end) and not during a cascade load. Its top
    // row is lost when the row 32 places later completes, and its frame is too old from the
    // second pix_sof after its own. A loss at or before the earliest judgement makes the candidate
    // unverified. The model takes every other candidate as judged, that is, it expects a verifier
    // that is not held to serve a ready head before a later loss.
    // A candidate that was ready before a load was acknowledged may still have waited in its queue
    // when the load began, behind the verifier's other work, and one that became ready during the
    // load waited in it. The core clears cascade_load somewhere between the request and the
    // acknowledgement of the write that clears it, and a candidate lost before that clear is
    // unverified. Where the loss falls after the load's request and no later than that
    // acknowledgement, both verdicts are allowed (RowsFree).
    function rows_state_t rows_state(tld_frame_record fr, model_box_t box);
      tld_stream_model st;
      int c0, c1, r0, r1;
      bit clipped;
      longint ready;
      longint lost;
      st = streams[fr.stream];
      rectangle(fr, box, c0, c1, r0, r1, clipped);
      if (c0 > c1 || r0 > r1) return RowsLost;
      ready = st.row_cycles[fr.first_row + r1];
      if (clipped && fr.eof_cycle > ready) ready = fr.eof_cycle;
      foreach (load_begin[i]) begin
        if (load_begin[i] <= ready && load_end[i] - 64 > ready) ready = load_end[i] - 64;
      end
      lost = 64'h7FFF_FFFF_FFFF_FFFF;
      if (fr.first_row + r0 + 32 < st.row_cycles.size()) lost = st.row_cycles[fr.first_row + r0 + 32];
      if (fr.sof_index + 2 < st.sof_cycles.size() && st.sof_cycles[fr.sof_index + 2] < lost) begin
        lost = st.sof_cycles[fr.sof_index + 2];
      end
      if (lost <= ready) return RowsLost;

      // lost while a load may still hold it
      if (lost == 64'h7FFF_FFFF_FFFF_FFFF) return RowsHeld;
      foreach (load_begin[i]) begin
        if (load_request[i] < lost && lost <= load_end[i]) return RowsFree;
      end
      return RowsHeld;
    endfunction

    // verifier: rectangle, cells and stumps of one candidate
    function bit judge(tld_frame_record fr, model_box_t box, tld_cascade_version cascade,
                       output int score, input bit show);
      int c0, c1, r0, r1, rw, rh;
      bit clipped;
      longint cell_sum [16];
      int cell_count [16];
      longint stage_sum;
      longint last_sum;
      rectangle(fr, box, c0, c1, r0, r1, clipped);
      rw = c1 - c0 + 1;
      rh = r1 - r0 + 1;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          cell_sum[4 * i + j] = 0;
          cell_count[4 * i + j] = 0;
          for (int row = r0 + (i * rh) / 4; row < r0 + ((i + 1) * rh) / 4; row++) begin
            for (int column = c0 + (j * rw) / 4; column < c0 + ((j + 1) * rw) / 4; column++) begin
              cell_sum[4 * i + j] += fr.strip_pixel(column, row);
              cell_count[4 * i + j]++;
            end
          end
        end
      end
      if (show) begin
        $display("model:   rectangle columns %0d..%0d rows %0d..%0d", c0, c1, r0, r1);
        for (int c = 0; c < 16; c++) begin
          $display("model:   cell %0d sum %0d count %0d", c, cell_sum[c], cell_count[c]);
        end
      end
      score = 0;
      if (cascade.length == 0) return 1;
      stage_sum = 0;
      last_sum = 0;
      for (int t = 0; t < cascade.length; t++) begin
        bit [63:0] stump;
        int cell_index;
        int threshold;
        int weight_dark;
        int weight_other;
        int stage_threshold;
        stump = cascade.stumps[t];
        cell_index = stump[3:0];
        threshold = stump[11:4];
        weight_dark = $signed(stump[23:12]);
        weight_other = $signed(stump[35:24]);
        stage_threshold = $signed(stump[52:37]);
        if (cell_sum[cell_index] < longint'(threshold) * cell_count[cell_index]) begin
          stage_sum += weight_dark;
        end else begin
          stage_sum += weight_other;
        end
        if (stump[36] || t == cascade.length - 1) begin
          if (show) begin
            $display("model:   stage ends at stump %0d, sum %0d, threshold %0d", t, stage_sum, stage_threshold);
          end
          if (stage_sum < stage_threshold) return 0;
          last_sum = stage_sum;
          stage_sum = 0;
        end
      end
      if (last_sum > 32767) last_sum = 32767;
      if (last_sum < -32768) last_sum = -32768;
      score = last_sum;
      return 1;
    endfunction

    function bit same_cascade(tld_cascade_version a, tld_cascade_version b);
      if (a.length != b.length) return 0;
      for (int t = 0; t < a.length && t < ModelStumps; t++) begin
        if (a.stumps[t] != b.stumps[t]) return 0;
      end
      return 1;
    endfunction

    // keep a finished frame until its records are needed
    function void capture_frame(int s);
      tld_stream_model st;
      tld_frame_record fr;
      st = streams[s];
      fr = new();
      fr.stream = s;
      fr.frame = st.frame_ends & 16'hFFFF;
      fr.lines = st.lines;
      fr.first_width = (st.lines.size() != 0) ? st.lines[0].length : 64;
      fr.candidates = st.candidates;
      fr.loose = st.frame_loose;
      fr.frame_unknown = st.frame_unknown;
      fr.sof_cycle = st.sof_cycle;
      fr.eof_cycle = now;
      fr.first_row = st.first_row;
      fr.complete_rows = st.row_cycles.size() - st.first_row;
      fr.sof_index = st.sof_cycles.size() - 1;
      fr.index = st.taken_ends.size() - 1;
      fr.optional = st.frame_optional;
      fr.by_eof = !st.frame_unknown;
      if (fr.optional && !fr.by_eof) st.mark_errors_unknown = 1;
      if (fr.index >= 0) st.taken_ends[fr.index] = now;
      for (int k = 0; k < chains; k++) begin
        if (labellers[k][s].uncertain) fr.loose = 1;
        labellers[k][s].settle();
      end
      if (fr.candidates.size() > 80) fr.loose = 1;
      st.pending.push_back(fr);
      st.frame_ends++;
      st.frame_unknown = 0;
      st.candidates.delete();
      st.lines.delete();
      if (verbose) begin
        $display("model: stream %0d frame %0d ended with %0d candidates%s", s, fr.frame,
                 fr.candidates.size(), fr.loose ? " (loose)" : "");
      end
    endfunction

    // outcomes of a frame whose free candidates were either judged or passed on unverified
    // Every subset of the free candidates is passed on unverified in turn, in both candidate
    // orders. Outcomes with the same records and lamps are merged, keeping the range of UNVERIFIED
    // that they allow. Where two outcomes give the same records but different lamps, or there are
    // too many free candidates, the frame is made loose instead and 0 is returned.
    function bit free_outcomes(int s, tld_frame_record fr, tld_record_group group, int free [$],
                               bit verified [$], bit lost [$], int scores [$]);
      tld_stream_model st;
      tld_outcome outcomes [$];
      st = streams[s];
      if (free.size() > 6) begin
        fr.loose = 1;
        return 0;
      end
      for (int mask = 0; mask < (1 << free.size()); mask++) begin
        bit judged [$];
        bit passed [$];
        int count;
        judged = verified;
        passed = lost;
        count = 0;
        foreach (free[f]) begin
          if (mask[f]) begin
            judged[free[f]] = 0;
            passed[free[f]] = 1;
            count++;
          end
        end
        for (int order = 0; order < 2; order++) begin
          tld_outcome outcome;
          tld_record_group trial;
          int same;
          outcome = new();
          outcome.tracker = new(s);
          outcome.tracker.copy_from(trackers[s]);
          for (int n = 0; n < fr.candidates.size(); n++) begin
            int i;
            i = (order == 0) ? n : fr.candidates.size() - 1 - n;
            if (judged[i] || passed[i]) begin
              outcome.tracker.candidate(fr.candidates[i].box, fr.candidates[i].chain, judged[i],
                                        scores[i]);
            end
          end
          trial = new();
          outcome.tracker.frame_update(fr.frame, track_config, track_thresh, trial);
          outcome.records = trial.records;
          outcome.freed_ids = trial.freed_ids;
          outcome.unverified_low = count;
          outcome.unverified_high = count;
          outcome.record_key = $sformatf("freed %p", trial.freed_ids);
          foreach (trial.records[r]) begin
            outcome.record_key = {outcome.record_key,
                                  $sformatf(" %0d:%032h", trial.records[r].lamp_id, trial.records[r].data)};
          end
          outcome.key = {outcome.record_key, " ", outcome.tracker.state_text()};
          same = -1;
          foreach (outcomes[o]) begin
            if (outcomes[o].key == outcome.key) same = o;
          end
          if (same >= 0) begin
            if (count < outcomes[same].unverified_low) outcomes[same].unverified_low = count;
            if (count > outcomes[same].unverified_high) outcomes[same].unverified_high = count;
            continue;
          end
          foreach (outcomes[o]) begin
            if (outcomes[o].record_key == outcome.record_key) begin
              if (verbose) begin
                $display("model: stream %0d frame %0d has outcomes that its records cannot tell apart",
                         s, fr.frame);
              end
              fr.loose = 1;
              return 0;
            end
          end
          outcomes.push_back(outcome);
        end
      end

      st.quiet_frames = 0;
      group.loose = 0;
      if (outcomes.size() == 1) begin
        group.records = outcomes[0].records;
        group.freed_ids = outcomes[0].freed_ids;
        adopt_outcome(s, outcomes[0]);
      end else begin
        group.outcomes = outcomes;
        group.records = outcomes[0].records;
        group.freed_ids = outcomes[0].freed_ids;
        st.unresolved = 1;
      end
      groups[s].push_back(group);
      if (verbose) begin
        $display("model: stream %0d frame %0d has %0d free candidates and %0d outcomes", s, fr.frame,
                 free.size(), outcomes.size());
        foreach (outcomes[o]) begin
          $display("model:   outcome %0d, UNVERIFIED %0d to %0d more:", o, outcomes[o].unverified_low,
                   outcomes[o].unverified_high);
          foreach (outcomes[o].records[r]) $display("model:     %s", record_text(outcomes[o].records[r].data));
        end
      end
      return 1;
    endfunction

    // take the outcome that the block's records showed
    function void adopt_outcome(int s, tld_outcome outcome);
      trackers[s].copy_from(outcome.tracker);
      unverified += outcome.unverified_low;
      unverified_spread += outcome.unverified_high - outcome.unverified_low;
      record_count += outcome.records.size();
      streams[s].unresolved = 0;
      if (verbose) begin
        $display("model: stream %0d takes the outcome with %0d records, UNVERIFIED %0d to %0d more", s,
                 outcome.records.size(), outcome.unverified_low, outcome.unverified_high);
      end
    endfunction

    // judge the oldest finished frame of a stream and update its lamps
    function bit process_frame(int s);
      tld_stream_model st;
      tld_frame_record fr;
      tld_record_group group;
      tld_tracker_model forward;
      tld_tracker_model backward;
      tld_cascade_version possible [$];
      bit verified [$];
      bit lost [$];
      int scores [$];
      int free [$];
      bit stalled;
      bit any_rejected;
      st = streams[s];
      if (st.pending.size() == 0 || st.unresolved) return 0;
      fr = st.pending.pop_front();

      // With FRAME_DROPS known, the frames that the bound left open are taken until the count of
      // taken ones is used up, and refused after that. A refused frame sends nothing and moves
      // the frame numbers of the later ones.
      if (fr.optional && st.budget_known) begin
        if (st.optional_budget == 0) begin
          resolve_optional(s, 1, 0);
          st.refused_before++;
          if (verbose) $display("model: stream %0d frame %0d was refused", s, fr.frame);
          return 1;
        end
        resolve_optional(s, 0, 1);
        fr.optional = 0;
      end
      if (fr.optional) fr.loose = 1;
      fr.frame = (fr.frame - st.refused_before) & 16'hFFFF;

      group = new();
      group.stream = s;
      group.frame = fr.frame;
      group.frame_unknown = fr.frame_unknown;
      group.index = fr.index;
      group.optional = fr.optional;

      // cascades that can have judged the frame's candidates, a reload of the same stumps once
      foreach (versions[v]) begin
        if (versions[v].from_cycle > now) continue;
        if (v + 1 < versions.size() && versions[v + 1].from_cycle <= fr.sof_cycle) continue;
        if (possible.size() != 0 && same_cascade(possible[possible.size() - 1], versions[v])) continue;
        possible.push_back(versions[v]);
      end
      stalled = 0;
      foreach (stall_begin[i]) begin
        if (stall_begin[i] <= now && stall_end[i] >= fr.sof_cycle) stalled = 1;
      end

      // judge every candidate whose rows were held
      any_rejected = 0;
      foreach (fr.candidates[i]) begin
        int score;
        bit pass;
        rows_state_t rows;
        rows = stalled ? RowsHeld : rows_state(fr, fr.candidates[i].box);
        if (rows == RowsFree) free.push_back(i);
        if (rows == RowsLost) begin
          lost.push_back(1);
          verified.push_back(0);
          scores.push_back(0);
          unverified++;
          candidate_count++;
          if (verbose) begin
            $display("model: stream %0d frame %0d chain %0d candidate %s unverified", s, fr.frame,
                     fr.candidates[i].chain, box_text(fr.candidates[i].box));
          end
          continue;
        end
        lost.push_back(0);
        pass = judge(fr, fr.candidates[i].box, possible[possible.size() - 1], score, 0);
        for (int v = 0; v + 1 < possible.size(); v++) begin
          int other_score;
          bit other_pass;
          other_pass = judge(fr, fr.candidates[i].box, possible[v], other_score, 0);
          if (other_pass != pass) fr.loose = 1;
          if (other_pass) group.extra_scores.push_back(other_score);
          group.score_free = 1;
        end
        if (!pass) any_rejected = 1;
        verified.push_back(pass);
        scores.push_back(score);
        candidate_count++;
        if (pass) verified_count++;
        else rejected_count++;
        if (verbose) begin
          $display("model: stream %0d frame %0d chain %0d candidate %s strong %0d %s score %0d%s",
                   s, fr.frame, fr.candidates[i].chain, box_text(fr.candidates[i].box),
                   fr.candidates[i].strong_count, pass ? "verified" : "rejected", score,
                   (rows == RowsFree) ? ", or unverified" : "");
        end
      end

      // verdicts left free by a cascade load give one group with several outcomes
      if (free.size() != 0 && !fr.loose && !st.stream_loose) begin
        if (free_outcomes(s, fr, group, free, verified, lost, scores)) return 1;
      end

      // the order of candidates is free, so try two orders
      forward = new(s);
      backward = new(s);
      forward.copy_from(trackers[s]);
      backward.copy_from(trackers[s]);
      for (int i = 0; i < fr.candidates.size(); i++) begin
        if (verified[i] || lost[i]) forward.candidate(fr.candidates[i].box, fr.candidates[i].chain, verified[i], scores[i]);
      end
      for (int i = fr.candidates.size() - 1; i >= 0; i--) begin
        if (verified[i] || lost[i]) backward.candidate(fr.candidates[i].box, fr.candidates[i].chain, verified[i], scores[i]);
      end
      if (forward.sorted_signature() != backward.sorted_signature() ||
          forward.track_drops != backward.track_drops) begin
        if (verbose) $display("model: stream %0d frame %0d depends on the candidate order", s, fr.frame);
        fr.loose = 1;
      end

      // a stalled tracker can let candidates go unverified
      if (stalled) begin
        tld_tracker_model passed;
        group.score_free = 1;
        counters_unknown = 1;
        if (any_rejected || forward.next_id != trackers[s].next_id) fr.loose = 1;
        passed = new(s);
        passed.copy_from(trackers[s]);
        for (int i = 0; i < fr.candidates.size(); i++) begin
          passed.candidate(fr.candidates[i].box, fr.candidates[i].chain, 0, 0);
        end
        if (passed.verdict_signature() != forward.verdict_signature()) begin
          if (verbose) $display("model: stream %0d frame %0d depends on the verdicts of a held verifier", s, fr.frame);
          fr.loose = 1;
        end
      end
      trackers[s].copy_from(forward);

      // a loose frame leaves the stream loose until every lamp has been freed
      if (fr.loose) begin
        st.stream_loose = 1;
        counters_unknown = 1;
      end
      if (fr.candidates.size() == 0) begin
        if (!fr.optional) st.quiet_frames++;
      end else begin
        st.quiet_frames = 0;
      end
      group.loose = st.stream_loose;
      trackers[s].frame_update(fr.frame, track_config, track_thresh, group);
      if (st.stream_loose && st.quiet_frames > track_config[15:8]) begin
        st.stream_loose = 0;
        trackers[s].clear();
        group.freed_ids.delete();
        group.records.delete();
      end
      record_count += group.records.size();
      groups[s].push_back(group);
      if (verbose) begin
        $display("model: stream %0d frame %0d gives %0d records%s%s", s, fr.frame,
                 group.records.size(), group.loose ? " (loose)" : "",
                 group.score_free ? " (score free)" : "");
        foreach (group.records[i]) $display("model:   %s", record_text(group.records[i].data));
      end
      return 1;
    endfunction

    // explain the verdict of one candidate box of the newest finished frame
    function void explain(int s, model_box_t box);
      tld_frame_record fr;
      int score;
      bit pass;
      if (streams[s].pending.size() == 0) return;
      fr = streams[s].pending[streams[s].pending.size() - 1];
      pass = judge(fr, box, versions[versions.size() - 1], score, 1);
      $display("model: %s %s score %0d", box_text(box), pass ? "verified" : "rejected", score);
    endfunction

    function int run_drops();
      int total;
      total = 0;
      for (int k = 0; k < chains; k++) begin
        total += labellers[k][0].run_drops + labellers[k][1].run_drops;
      end
      return total;
    endfunction
  endclass

  // lamp records against the model
  class tld_scoreboard;
    tld_model        model;
    int              errors;
    int              received;
    int              matched;
    int              map_lamp [2][int];
    bit              used [2][ModelLamps];
    int              offset [2];
    bit              offset_known [2];
    int              slack [2];
    tld_record_group current;
    int              current_stream;
    int              last_lamp;
    int              fresh_numbers [$];
    int              free_at_start [$];
    bit              skip_records;
    bit [127:0]      held_records [$];
    bit              trial;
    int              trial_errors;
    longint          last_record_cycle;
    int              paces_checked;
    int              paces_freed;

    function new(tld_model reference);
      model = reference;
      errors = 0;
      received = 0;
      matched = 0;
      current = null;
      skip_records = 0;
      trial = 0;
      trial_errors = 0;
      paces_checked = 0;
      paces_freed = 0;
      for (int s = 0; s < 2; s++) begin
        offset[s] = 0;
        offset_known[s] = 1;
        slack[s] = 0;
        for (int n = 0; n < ModelLamps; n++) used[s][n] = 0;
      end
    endfunction

    function void fail(string text);
      if (trial) begin
        trial_errors++;
        return;
      end
      errors++;
      $display("ERROR: lamp records: %s", text);
    endfunction

    // forget every expectation, as a core reset does
    function void reset();
      current = null;
      held_records.delete();
      for (int s = 0; s < 2; s++) begin
        map_lamp[s].delete();
        for (int n = 0; n < ModelLamps; n++) used[s][n] = 0;
        offset[s] = 0;
        offset_known[s] = 1;
        slack[s] = 0;
      end
    endfunction

    // install one outcome of a group and check the held records against it
    function void replay(tld_record_group group, tld_outcome outcome);
      group.records = outcome.records;
      group.freed_ids = outcome.freed_ids;
      fresh_numbers.delete();
      foreach (held_records[i]) match(held_records[i], group);
      check_group(group);
    endfunction

    // pick the outcome whose records the block sent, else report against the first
    function void choose_outcome(tld_record_group group);
      int saved_map [int];
      bit saved_used [ModelLamps];
      int saved_matched;
      int chosen;
      saved_map = map_lamp[group.stream];
      saved_used = used[group.stream];
      saved_matched = matched;
      chosen = -1;
      foreach (group.outcomes[v]) begin
        trial = 1;
        trial_errors = 0;
        replay(group, group.outcomes[v]);
        trial = 0;
        map_lamp[group.stream] = saved_map;
        used[group.stream] = saved_used;
        matched = saved_matched;
        if (trial_errors == 0) begin
          chosen = v;
          break;
        end
      end
      if (chosen < 0) begin
        $display("bench: stream %0d frame %0d matches none of the %0d outcomes that a cascade load left free",
                 group.stream, group.frame, group.outcomes.size());
        chosen = 0;
      end else begin
        $display("bench: stream %0d frame %0d matches outcome %0d of the %0d that a cascade load left free",
                 group.stream, group.frame, chosen, group.outcomes.size());
      end
      replay(group, group.outcomes[chosen]);
      model.adopt_outcome(group.stream, group.outcomes[chosen]);
      group.outcomes.delete();
      held_records.delete();
    endfunction

    // missing records and new lamp numbers of a finished group
    function void check_group(tld_record_group group);
      int lowest [$];
      foreach (group.records[i]) begin
        if (!group.records[i].matched) begin
          fail($sformatf("missing record of stream %0d frame %0d: %s", group.stream,
                         group.frame, record_text(group.records[i].data)));
        end
      end
      for (int n = 0; n < ModelLamps && lowest.size() < fresh_numbers.size(); n++) begin
        if (!(n inside {free_at_start})) continue;
        lowest.push_back(n);
      end
      fresh_numbers.sort();
      foreach (fresh_numbers[i]) begin
        if (fresh_numbers[i] != lowest[i]) begin
          fail($sformatf("stream %0d frame %0d: new lamps took numbers %p, not the lowest free %p",
                         group.stream, group.frame, fresh_numbers, lowest));
          break;
        end
      end
    endfunction

    // check a finished group and release the lamps it freed
    function void close_group();
      tld_record_group group;
      if (current == null) return;
      group = current;
      current = null;
      if (group.outcomes.size() != 0) begin
        choose_outcome(group);
      end else if (!group.loose) begin
        check_group(group);
      end
      if (!group.loose) begin
        foreach (group.freed_ids[i]) begin
          if (map_lamp[group.stream].exists(group.freed_ids[i])) begin
            used[group.stream][map_lamp[group.stream][group.freed_ids[i]]] = 0;
            map_lamp[group.stream].delete(group.freed_ids[i]);
          end
        end
      end else begin
        map_lamp[group.stream].delete();
        for (int n = 0; n < ModelLamps; n++) used[group.stream][n] = 0;
      end
    endfunction

    // drop groups that the model expects with no record
    function void skip_empty(int s);
      while (model.groups[s].size() != 0 && model.groups[s][0].records.size() == 0 &&
             !model.groups[s][0].loose && model.groups[s][0].outcomes.size() == 0) begin
        tld_record_group group;
        group = model.groups[s].pop_front();
        if (group.frame_unknown) offset_known[s] = 0;
        foreach (group.freed_ids[i]) begin
          if (map_lamp[s].exists(group.freed_ids[i])) begin
            used[s][map_lamp[s][group.freed_ids[i]]] = 0;
            map_lamp[s].delete(group.freed_ids[i]);
          end
        end
      end
    endfunction

    // a group with outcomes of which the block sent no record takes one that has none
    function bit take_empty_outcome(tld_record_group group);
      foreach (group.outcomes[v]) begin
        if (group.outcomes[v].records.size() == 0) begin
          $display("bench: stream %0d frame %0d sent no record, as outcome %0d of the %0d that a cascade load left free",
                   group.stream, group.frame, v, group.outcomes.size());
          model.adopt_outcome(group.stream, group.outcomes[v]);
          foreach (group.outcomes[v].freed_ids[i]) begin
            if (map_lamp[group.stream].exists(group.outcomes[v].freed_ids[i])) begin
              used[group.stream][map_lamp[group.stream][group.outcomes[v].freed_ids[i]]] = 0;
              map_lamp[group.stream].delete(group.outcomes[v].freed_ids[i]);
            end
          end
          group.outcomes.delete();
          return 1;
        end
      end
      return 0;
    endfunction

    function void open_group(int s, int frame);
      tld_record_group group;
      int ahead;
      int refused;
      refused = 0;
      forever begin
        forever begin
          skip_empty(s);
          if (model.groups[s].size() != 0) break;
          if (!model.process_frame(s)) break;
        end
        if (model.groups[s].size() == 0) begin
          fail($sformatf("record of stream %0d frame %0d before the model ended that frame", s, frame));
          return;
        end
        group = model.groups[s][0];
        if (group.frame_unknown && !group.loose) begin
          offset_known[s] = 0;
        end
        if (!offset_known[s]) begin
          int learned;
          learned = (frame - group.frame) & 16'hFFFF;
          if (learned != offset[s]) begin
            $display("bench: stream %0d frame numbers run %0d ahead of the model from frame %0d",
                     s, learned, frame);
          end
          offset[s] = learned;
          offset_known[s] = 1;
        end
        ahead = (frame - group.frame - offset[s]) & 16'hFFFF;

        // with FRAME_DROPS known, the frames that may have been refused are taken until the count
        // of taken ones is used up, and refused after that
        if (group.optional && model.streams[s].budget_known) begin
          if (model.streams[s].optional_budget == 0) begin
            void'(model.groups[s].pop_front());
            offset[s]--;
            model.resolve_optional(s, 1, 0);
            continue;
          end
          if (ahead != 0 && ahead < 16'h8000) begin
            void'(model.groups[s].pop_front());
            model.resolve_optional(s, 0, 1);
            map_lamp[s].delete();
            for (int n = 0; n < ModelLamps; n++) used[s][n] = 0;
            continue;
          end
        end
        if (ahead == 0) break;

        // a frame number below the model's is explained by frames that may have been refused
        if (ahead > 16'h8000) begin
          if (65536 - ahead <= slack[s]) begin
            refused = 65536 - ahead;
            offset[s] -= refused;
            break;
          end
          fail($sformatf("record of stream %0d frame %0d, whose records were already due", s, frame));
          return;
        end

        // a frame that may have been refused and sent no record
        if (group.optional) begin
          void'(model.groups[s].pop_front());
          slack[s]++;
          map_lamp[s].delete();
          for (int n = 0; n < ModelLamps; n++) used[s][n] = 0;
          continue;
        end
        if (group.loose) begin
          void'(model.groups[s].pop_front());
          map_lamp[s].delete();
          for (int n = 0; n < ModelLamps; n++) used[s][n] = 0;
          continue;
        end
        if (group.outcomes.size() != 0 && take_empty_outcome(group)) begin
          void'(model.groups[s].pop_front());
          continue;
        end
        fail($sformatf("stream %0d frame %0d: got no record, %0d expected (next record is of frame %0d)",
                       s, (group.frame + offset[s]) & 16'hFFFF, group.records.size(), frame));
        if (group.outcomes.size() != 0) begin
          model.adopt_outcome(s, group.outcomes[0]);
          group.outcomes.delete();
        end
        void'(model.groups[s].pop_front());
      end
      current = model.groups[s].pop_front();
      if (slack[s] != 0 || current.optional) begin
        model.resolve_optional(s, refused, slack[s] - refused + current.optional);
        slack[s] = 0;
      end
      model.note_begun(s, current.index);
      held_records.delete();
      current_stream = s;
      last_lamp = -1;
      fresh_numbers.delete();
      free_at_start.delete();
      for (int n = 0; n < ModelLamps; n++) begin
        if (!used[s][n]) free_at_start.push_back(n);
      end
    endfunction

    // pace of one frame update
    // A freed lamp is known by the number of its earlier records, and a gap across a freed lamp
    // of unknown number is not checked.
    function void check_pace(int s, int lamp, longint gap);
      int freed;
      int expected;
      freed = 0;
      foreach (current.freed_ids[i]) begin
        int number;
        if (!map_lamp[s].exists(current.freed_ids[i])) return;
        number = map_lamp[s][current.freed_ids[i]];
        if (number > last_lamp && number < lamp) freed++;
      end
      expected = 9 + (lamp - last_lamp - 1) + 7 * freed;
      paces_checked++;
      if (freed != 0) paces_freed++;
      if (gap != expected) begin
        fail($sformatf("stream %0d frame %0d: lamp %0d followed lamp %0d after %0d cycles, expected %0d (%0d freed between)",
                       s, (current.frame + offset[s]) & 16'hFFFF, lamp, last_lamp, gap, expected, freed));
      end
    endfunction

    // one record from the lamp port, with its cycle and the cycles for which lamp_ready has been high
    // The pace is checked only where lamp_ready was high over the gap and for 20 cycles before
    // it, so that no record waited in the output stage.
    function void record(bit [127:0] data, longint at_cycle = -1, longint ready_cycles = 0);
      int s;
      int frame;
      int lamp;
      bit same_group;
      received++;
      s = data[127];
      frame = data[120:105];
      lamp = data[126:121];
      if (data[11:0] != 0) fail($sformatf("reserved bits set: %s", record_text(data)));
      same_group = 1;
      if (current == null || current_stream != s ||
          ((current.frame + offset[s]) & 16'hFFFF) != frame) begin
        same_group = 0;
        close_group();
        open_group(s, frame);
        if (current == null) return;
      end
      if (lamp <= last_lamp) begin
        fail($sformatf("lamp %0d after lamp %0d in one frame: %s", lamp, last_lamp, record_text(data)));
      end else if (same_group && at_cycle >= 0 && last_lamp >= 0 && !current.loose &&
                   current.outcomes.size() == 0 && ready_cycles >= at_cycle - last_record_cycle + 20) begin
        check_pace(s, lamp, at_cycle - last_record_cycle);
      end
      last_lamp = lamp;
      last_record_cycle = at_cycle;
      if (current.loose) return;
      if (current.outcomes.size() != 0) begin
        held_records.push_back(data);
        return;
      end
      match(data, current);
    endfunction

    // compare one record with a group
    function void match(bit [127:0] data, tld_record_group group);
      int s;
      int lamp;
      model_box_t box;
      int found;
      s = data[127];
      lamp = data[126:121];
      box.x_min = data[104:93];
      box.x_max = data[92:81];
      box.y_min = data[80:69];
      box.y_max = data[68:57];
      found = -1;
      foreach (group.records[i]) begin
        if (!group.records[i].matched && box_equal(group.records[i].box, box)) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("unexpected record: %s", record_text(data)));
        if (!trial) begin
          foreach (group.records[i]) begin
            if (!group.records[i].matched) $display("       expected: %s", record_text(group.records[i].data));
          end
        end
        return;
      end
      group.records[found].matched = 1;
      matched++;
      begin
        bit [127:0] expected;
        bit [127:0] mask;
        int id;
        expected = group.records[found].data;
        mask = {128{1'b1}};
        mask[126:121] = '0;
        mask[120:105] = '0;
        if (group.score_free) mask[28:13] = '0;
        if ((data & mask) != (expected & mask)) begin
          fail($sformatf("record differs\n       got:      %s\n       expected: %s",
                         record_text(data), record_text(expected)));
        end
        if (group.score_free) begin
          int score;
          int model_score;
          score = $signed(data[28:13]);
          model_score = $signed(expected[28:13]);
          if (score != model_score && score != ModelScoreNone && !(score inside {group.extra_scores})) begin
            fail($sformatf("score %0d is neither the model's %0d nor any candidate's: %s",
                           score, model_score, record_text(data)));
          end
        end
        id = group.records[found].lamp_id;
        if (map_lamp[s].exists(id)) begin
          if (map_lamp[s][id] != lamp) begin
            fail($sformatf("lamp changed its number from %0d: %s", map_lamp[s][id], record_text(data)));
          end
        end else begin
          if (!group.records[found].fresh) begin
            fail($sformatf("first record of a lamp that is not new: %s", record_text(data)));
          end
          if (used[s][lamp]) begin
            fail($sformatf("lamp number %0d given to two lamps: %s", lamp, record_text(data)));
          end
          map_lamp[s][id] = lamp;
          used[s][lamp] = 1;
          fresh_numbers.push_back(lamp);
        end
      end
    endfunction

    // fewest records that a group can still bring
    function int least_records(tld_record_group group, int received_so_far);
      int least;
      least = group.records.size();
      foreach (group.outcomes[v]) begin
        if (group.outcomes[v].records.size() < least) least = group.outcomes[v].records.size();
      end
      least -= received_so_far;
      return (least < 0) ? 0 : least;
    endfunction

    // every expected group must have been received
    function int outstanding();
      int count;
      count = 0;
      for (int s = 0; s < 2; s++) begin
        while (model.process_frame(s)) begin
        end
      end
      if (current != null && !current.loose) begin
        if (current.outcomes.size() != 0) begin
          count += least_records(current, held_records.size());
        end else begin
          foreach (current.records[i]) if (!current.records[i].matched) count++;
        end
      end
      for (int s = 0; s < 2; s++) begin
        foreach (model.groups[s][g]) begin
          if (!model.groups[s][g].loose) count += least_records(model.groups[s][g], 0);
        end
      end
      return count;
    endfunction

    // decide the groups with outcomes once their records have had time to arrive; returns 1 if
    // it decided one, since the frames behind it can then be judged
    function bit settle();
      bit decided;
      decided = 0;
      if (current != null && current.outcomes.size() != 0) begin
        close_group();
        decided = 1;
      end
      for (int s = 0; s < 2; s++) begin
        if (model.groups[s].size() != 0 && model.groups[s][0].outcomes.size() != 0 &&
            take_empty_outcome(model.groups[s][0])) begin
          void'(model.groups[s].pop_front());
          decided = 1;
        end
      end
      return decided;
    endfunction

    function void finish();
      close_group();
      for (int s = 0; s < 2; s++) begin
        forever begin
          tld_record_group group;
          while (model.process_frame(s)) begin
          end
          skip_empty(s);
          if (model.groups[s].size() == 0) break;
          group = model.groups[s].pop_front();
          if (group.optional && model.streams[s].budget_known && model.streams[s].optional_budget == 0) begin
            model.resolve_optional(s, 1, 0);
          end
          if (group.outcomes.size() != 0) begin
            if (take_empty_outcome(group)) continue;
            model.adopt_outcome(s, group.outcomes[0]);
          end
          if (!group.loose) begin
            foreach (group.records[i]) begin
              fail($sformatf("record never sent: %s", record_text(group.records[i].data)));
            end
          end
        end
      end
    endfunction
  endclass

endpackage
