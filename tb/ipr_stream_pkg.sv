// Legal command and residual streams for the Gandera-IPR testbench
package ipr_stream_pkg;

  import ipr_model_pkg::*;

  // Random numbers
  // The bench keeps its own generator so that a run depends only on +seed.
  class ipr_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'((next() >> 16) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [63:0] bits64();
      return next();
    endfunction
  endclass

  // Generator settings
  typedef struct {
    int split_pct [4];          // chance to split a block of 8, 16, 32 (index 1 to 3)
    int clear_unit_pct;         // chance to clear each available unit
    int clear_all_pct;          // chance that a TU sees no neighbour
    int transform_skip_pct;
    int colour_transform_pct;
    int boundary_off_pct;
    int reserved_pct;           // reserved packet before a TU
    int config_change_pct;      // configuration packet before a TU
    int config_between_pct;     // configuration packet between a TU command and its residuals
    int zero_residual_pct;
    int wide_residual_pct;
    int other_class_pct;        // chroma mode of the other class than luma
    bit independent;            // clear every unit that overlaps the TU before
    bit above_right_beyond;     // set above-right bits beyond the picture width
  } ipr_knobs_t;

  function automatic ipr_knobs_t default_knobs();
    ipr_knobs_t k;
    k.split_pct[0] = 0;
    k.split_pct[1] = 40;
    k.split_pct[2] = 50;
    k.split_pct[3] = 50;
    k.clear_unit_pct = 0;
    k.clear_all_pct = 0;
    k.transform_skip_pct = 20;
    k.colour_transform_pct = 30;
    k.boundary_off_pct = 15;
    k.reserved_pct = 0;
    k.config_change_pct = 0;
    k.config_between_pct = 0;
    k.zero_residual_pct = 25;
    k.wide_residual_pct = 3;
    k.other_class_pct = 35;
    k.independent = 0;
    k.above_right_beyond = 0;
    return k;
  endfunction

  function automatic logic [63:0] config_packet(ipr_cfg_t cfg);
    logic [63:0] packet;
    packet = '0;
    packet[63:62] = 2'd1;
    packet[61:50] = 12'(cfg.width);
    packet[49] = cfg.strong_smoothing;
    packet[48] = cfg.act_enable;
    packet[47] = cfg.dpcm_enable;
    return packet;
  endfunction

  function automatic bit horizontal_class(int mode);
    return mode >= 2 && mode <= 17;
  endfunction

  function automatic bit vertical_class(int mode);
    return mode >= 18;
  endfunction

  // One TU of the stream
  class ipr_tu;
    int number;
    int size;
    int x;
    int y;
    int luma_mode;
    int chroma_mode;
    bit [2:0] transform_skip;
    bit colour_transform;
    bit boundary_off;
    bit picture_start;
    int picture_id;
    int picture;
    bit avail_corner;
    bit [3:0] avail_above_right;
    bit [3:0] avail_above;
    bit [3:0] avail_left;
    bit [3:0] avail_below_left;
    logic [63:0] command;
    int residual [];            // (plane * size + row) * size + column
    int known [];               // hand-derived reconstruction, -1 where none
    bit reads_previous;
    int residual_after_packet;  // residuals wait until this packet is taken

    function new(int number_in, int x_in, int y_in, int size_in);
      number = number_in;
      x = x_in;
      y = y_in;
      size = size_in;
      residual = new[3 * size * size];
      foreach (residual[i])
        residual[i] = 0;
      known = new[0];
      residual_after_packet = -1;
      picture_start = 0;
      picture_id = 0;
      transform_skip = 0;
      colour_transform = 0;
      boundary_off = 0;
      luma_mode = 0;
      chroma_mode = 0;
      avail_corner = 0;
      avail_above_right = 0;
      avail_above = 0;
      avail_left = 0;
      avail_below_left = 0;
      reads_previous = 0;
    endfunction

    function int size_code();
      return (size == 4) ? 0 : (size == 8) ? 1 : (size == 16) ? 2 : 3;
    endfunction

    function void pack();
      command = '0;
      command[63:62] = 2'd0;
      command[61:60] = 2'(size_code());
      command[59:54] = 6'(luma_mode);
      command[53:48] = 6'(chroma_mode);
      command[47:38] = 10'(x / 4);
      command[37:28] = 10'(y / 4);
      command[27:25] = transform_skip;
      command[24] = colour_transform;
      command[23] = boundary_off;
      command[22] = picture_start;
      command[21:18] = 4'(picture_id);
      command[17] = avail_corner;
      command[16:13] = avail_above_right;
      command[12:9] = avail_above;
      command[8:5] = avail_left;
      command[4:1] = avail_below_left;
    endfunction

    function int get_residual(int plane, int row, int column);
      return residual[(plane * size + row) * size + column];
    endfunction

    function void set_residual(int plane, int row, int column, int value);
      residual[(plane * size + row) * size + column] = value;
    endfunction

    function void set_known(int plane, int row, int column, int value);
      if (known.size() == 0) begin
        known = new[3 * size * size];
        foreach (known[i])
          known[i] = -1;
      end
      known[(plane * size + row) * size + column] = value;
    endfunction

    function int get_known(int plane, int row, int column);
      if (known.size() == 0)
        return -1;
      return known[(plane * size + row) * size + column];
    endfunction
  endclass

  // Stream of pictures
  class ipr_stream;
    ipr_random rng;
    ipr_knobs_t knobs;

    // Command link, in order
    logic [63:0] packets [$];
    int packet_tu [$];          // TU number, -1 for other packets

    // Residual link, in order
    ipr_tu tus [$];

    // Picture in progress
    ipr_cfg_t cfg;
    int width;
    int height;
    int picture_count;
    int next_picture_id;
    bit start_pending;
    bit decoded [];
    int canvas [];              // painted sample values, -1 for none
    ipr_tu previous;

    // Directed modes, used in order when present
    int luma_modes [$];
    int chroma_modes [$];

    function new(longint unsigned seed);
      rng = new(seed);
      knobs = default_knobs();
      picture_count = 0;
      next_picture_id = 0;
      start_pending = 0;
      previous = null;
      width = 0;
      height = 0;
    endfunction

    // Packets
    function void add_packet(logic [63:0] packet, int tu = -1);
      packets.push_back(packet);
      packet_tu.push_back(tu);
    endfunction

    function void add_config(ipr_cfg_t config_in);
      cfg = config_in;
      add_packet(config_packet(config_in));
    endfunction

    // Same width, other enables
    function void change_config();
      ipr_cfg_t changed;
      changed = cfg;
      changed.strong_smoothing = rng.chance(50);
      changed.act_enable = rng.chance(50);
      changed.dpcm_enable = rng.chance(50);
      add_config(changed);
    endfunction

    function void add_reserved();
      logic [63:0] packet;
      packet = rng.bits64();
      packet[63] = 1'b1;
      add_packet(packet);
    endfunction

    function int last_packet();
      return packets.size() - 1;
    endfunction

    // Picture
    function void begin_picture(ipr_cfg_t config_in, int height_in);
      width = config_in.width;
      height = height_in;
      decoded = new[(width / 4) * (height / 4)];
      foreach (decoded[i])
        decoded[i] = 0;
      canvas = new[3 * width * height];
      foreach (canvas[i])
        canvas[i] = -1;
      add_config(config_in);
      start_pending = 1;
      previous = null;
    endfunction

    function void set_picture_id(int id);
      next_picture_id = id & 15;
    endfunction

    function bit in_picture(int xs, int ys);
      return xs >= 0 && ys >= 0 && xs < width && ys < height;
    endfunction

    function bit is_decoded(int xs, int ys);
      if (!in_picture(xs, ys))
        return 0;
      return decoded[(ys / 4) * (width / 4) + xs / 4];
    endfunction

    function bit segment_decoded(int xs, int ys, int length, bit vertical);
      for (int i = 0; i < length; i += 4) begin
        if (!is_decoded(vertical ? xs : xs + i, vertical ? ys + i : ys))
          return 0;
      end
      return 1;
    endfunction

    function void paint(int plane, int xs, int ys, int value);
      canvas[(plane * height + ys) * width + xs] = value;
    endfunction

    function int painted(int plane, int xs, int ys);
      return canvas[(plane * height + ys) * width + xs];
    endfunction

    // Reference reads
    function bit segment_in_tu(int xs, int ys, int length, bit vertical, ipr_tu other);
      for (int i = 0; i < length; i++) begin
        int sx;
        int sy;
        sx = vertical ? xs : xs + i;
        sy = vertical ? ys + i : ys;
        if (sx >= other.x && sx < other.x + other.size && sy >= other.y && sy < other.y + other.size)
          return 1;
      end
      return 0;
    endfunction

    // Units that the tile reads, after the width rule for above-right
    function bit unit_used(ipr_tu t, int field, int k);
      int unit;
      unit = (t.size == 4) ? 4 : 8;
      if (k >= ((t.size == 4) ? 1 : t.size / 8))
        return 0;
      case (field)
        0: return t.avail_above[k];
        1: return t.avail_above_right[k] && (t.x + t.size + unit * k < width);
        2: return t.avail_left[k];
        default: return t.avail_below_left[k];
      endcase
    endfunction

    function bit unit_overlaps(ipr_tu t, int field, int k, ipr_tu other);
      int unit;
      unit = (t.size == 4) ? 4 : 8;
      case (field)
        0: return segment_in_tu(t.x + unit * k, t.y - 1, unit, 0, other);
        1: return segment_in_tu(t.x + t.size + unit * k, t.y - 1, unit, 0, other);
        2: return segment_in_tu(t.x - 1, t.y + unit * k, unit, 1, other);
        default: return segment_in_tu(t.x - 1, t.y + t.size + unit * k, unit, 1, other);
      endcase
    endfunction

    function bit reads_tu(ipr_tu t, ipr_tu other);
      if (other == null)
        return 0;
      if (t.avail_corner && segment_in_tu(t.x - 1, t.y - 1, 1, 0, other))
        return 1;
      for (int field = 0; field < 4; field++)
        for (int k = 0; k < 4; k++)
          if (unit_used(t, field, k) && unit_overlaps(t, field, k, other))
            return 1;
      return 0;
    endfunction

    function void set_unit(ipr_tu t, int field, int k, bit value);
      case (field)
        0: t.avail_above[k] = value;
        1: t.avail_above_right[k] = value;
        2: t.avail_left[k] = value;
        default: t.avail_below_left[k] = value;
      endcase
    endfunction

    // Availability from the decoded area
    function void geometric_availability(ipr_tu t);
      int unit;
      int count;
      unit = (t.size == 4) ? 4 : 8;
      count = (t.size == 4) ? 1 : t.size / 8;
      t.avail_corner = is_decoded(t.x - 1, t.y - 1);
      t.avail_above = 0;
      t.avail_above_right = 0;
      t.avail_left = 0;
      t.avail_below_left = 0;
      for (int k = 0; k < count; k++) begin
        t.avail_above[k] = segment_decoded(t.x + unit * k, t.y - 1, unit, 0);
        t.avail_above_right[k] = segment_decoded(t.x + t.size + unit * k, t.y - 1, unit, 0);
        t.avail_left[k] = segment_decoded(t.x - 1, t.y + unit * k, unit, 1);
        t.avail_below_left[k] = segment_decoded(t.x - 1, t.y + t.size + unit * k, unit, 1);
      end
    endfunction

    function void clear_availability(ipr_tu t);
      t.avail_corner = 0;
      t.avail_above = 0;
      t.avail_above_right = 0;
      t.avail_left = 0;
      t.avail_below_left = 0;
    endfunction

    // Slices and constrained intra
    function void thin_availability(ipr_tu t);
      int count;
      int unit;
      count = (t.size == 4) ? 1 : t.size / 8;
      unit = (t.size == 4) ? 4 : 8;
      if (rng.chance(knobs.clear_all_pct)) begin
        clear_availability(t);
      end else if (knobs.clear_unit_pct > 0) begin
        if (rng.chance(knobs.clear_unit_pct))
          t.avail_corner = 0;
        for (int field = 0; field < 4; field++)
          for (int k = 0; k < count; k++)
            if (rng.chance(knobs.clear_unit_pct))
              set_unit(t, field, k, 0);
      end
      if (knobs.independent && previous != null) begin
        if (segment_in_tu(t.x - 1, t.y - 1, 1, 0, previous))
          t.avail_corner = 0;
        for (int field = 0; field < 4; field++)
          for (int k = 0; k < count; k++)
            if (unit_overlaps(t, field, k, previous))
              set_unit(t, field, k, 0);
      end
      if (knobs.above_right_beyond) begin
        for (int k = 0; k < count; k++)
          if (t.x + t.size + unit * k >= width)
            t.avail_above_right[k] = 1;
      end
    endfunction

    // Modes
    function int other_class_mode(int mode);
      if (horizontal_class(mode))
        return rng.range(18, 34);
      if (vertical_class(mode))
        return rng.range(2, 17);
      return rng.range(2, 34);
    endfunction

    // A CU with the colour transform has the chroma mode inferred from luma, so a directed pair of
    // different modes drops the transform instead.
    function void choose_modes(ipr_tu t);
      if (luma_modes.size() > 0) begin
        t.luma_mode = luma_modes.pop_front();
        t.chroma_mode = chroma_modes.pop_front();
        if (t.chroma_mode != t.luma_mode)
          t.colour_transform = 0;
        return;
      end
      case (rng.range(0, 9))
        0: t.luma_mode = 0;
        1: t.luma_mode = 1;
        2: t.luma_mode = 10;
        3: t.luma_mode = 26;
        default: t.luma_mode = rng.range(0, 34);
      endcase
      if (t.colour_transform)
        t.chroma_mode = t.luma_mode;
      else if (rng.chance(knobs.other_class_pct))
        t.chroma_mode = other_class_mode(t.luma_mode);
      else if (rng.chance(40))
        t.chroma_mode = t.luma_mode;
      else
        t.chroma_mode = rng.range(0, 34);
    endfunction

    // Residuals
    function int wide_value();
      case (rng.range(0, 5))
        0: return -32768;
        1: return 32767;
        2: return rng.range(-32768, -30000);
        3: return rng.range(30000, 32767);
        default: return rng.range(-32768, 32767);
      endcase
    endfunction

    // Values are scaled up for transform skip so that the scaled residual stays in a useful range.
    function void fill_plane(ipr_tu t, int plane);
      int style;
      int shift;
      if (rng.chance(knobs.zero_residual_pct))
        return;
      shift = t.transform_skip[plane] ? 7 - $clog2(t.size) : 0;
      style = rng.chance(knobs.wide_residual_pct) ? 2 : rng.range(0, 1);
      for (int row = 0; row < t.size; row++) begin
        for (int column = 0; column < t.size; column++) begin
          int value;
          case (style)
            0: value = rng.range(-3, 3) <<< shift;
            1: value = (rng.range(-24, 24) <<< shift) + rng.range(0, (1 << shift) - 1);
            default: value = wide_value();
          endcase
          if (value > 32767)
            value = 32767;
          if (value < -32768)
            value = -32768;
          t.set_residual(plane, row, column, value);
        end
      end
    endfunction

    function void random_residual(ipr_tu t);
      for (int plane = 0; plane < 3; plane++)
        fill_plane(t, plane);
    endfunction

    // Residual that turns a prediction of 128 into the painted samples
    function void painted_residual(ipr_tu t);
      for (int plane = 0; plane < 3; plane++)
        for (int row = 0; row < t.size; row++)
          for (int column = 0; column < t.size; column++) begin
            int value;
            value = painted(plane, t.x + column, t.y + row);
            if (value < 0)
              value = rng.range(96, 160);
            t.set_residual(plane, row, column, value - 128);
          end
    endfunction

    // TUs
    function ipr_tu new_tu(int xs, int ys, int size);
      ipr_tu t;
      t = new(tus.size(), xs, ys, size);
      t.picture = picture_count;
      if (start_pending) begin
        t.picture_start = 1;
        t.picture_id = next_picture_id;
        next_picture_id = (next_picture_id + 1) & 15;
        picture_count++;
        t.picture = picture_count;
        start_pending = 0;
      end
      return t;
    endfunction

    // Marks the TU decoded and puts it on both links
    function void commit_tu(ipr_tu t);
      t.reads_previous = reads_tu(t, previous);
      t.pack();
      for (int row = 0; row < t.size; row += 4)
        for (int column = 0; column < t.size; column += 4)
          decoded[((t.y + row) / 4) * (width / 4) + (t.x + column) / 4] = 1;
      tus.push_back(t);
      add_packet(t.command, t.number);
      previous = t;
    endfunction

    function void small_residual(ipr_tu t);
      for (int plane = 0; plane < 3; plane++)
        for (int row = 0; row < t.size; row++)
          for (int column = 0; column < t.size; column++)
            t.set_residual(plane, row, column, rng.range(-3, 3));
    endfunction

    // A TU placed by hand, with no flags and small residuals
    function ipr_tu plain_tu(int xs, int ys, int size, int luma_mode, int chroma_mode);
      ipr_tu t;
      t = new_tu(xs, ys, size);
      t.luma_mode = luma_mode;
      t.chroma_mode = chroma_mode;
      small_residual(t);
      return t;
    endfunction

    // One 8x8 TU of modes 0/0 with no neighbour, so it predicts 128 and its samples show its residual
    function ipr_tu single_tu_picture(ipr_cfg_t config_in);
      ipr_tu t;
      begin_picture(config_in, 8);
      t = new_tu(0, 0, 8);
      for (int plane = 0; plane < 3; plane++)
        for (int row = 0; row < 8; row++)
          for (int column = 0; column < 8; column++)
            t.set_residual(plane, row, column, rng.range(-60, 60));
      commit_tu(t);
      return t;
    endfunction

    function ipr_tu random_tu(int xs, int ys, int size);
      ipr_tu t;
      if (rng.chance(knobs.reserved_pct))
        add_reserved();
      if (rng.chance(knobs.config_change_pct))
        change_config();
      t = new_tu(xs, ys, size);
      t.colour_transform = rng.chance(knobs.colour_transform_pct);
      choose_modes(t);
      for (int plane = 0; plane < 3; plane++)
        t.transform_skip[plane] = rng.chance(knobs.transform_skip_pct);
      t.boundary_off = rng.chance(knobs.boundary_off_pct);
      geometric_availability(t);
      thin_availability(t);
      random_residual(t);
      commit_tu(t);
      // A picture start is held until its residuals arrive, so it gets no packet in between.
      if (!t.picture_start && rng.chance(knobs.config_between_pct)) begin
        change_config();
        t.residual_after_packet = last_packet();
      end
      return t;
    endfunction

    // A TU with no neighbour predicts 128, so its residual sets its samples.
    function ipr_tu painted_tu(int xs, int ys, int size);
      ipr_tu t;
      t = new_tu(xs, ys, size);
      t.luma_mode = rng.range(0, 34);
      t.chroma_mode = rng.range(0, 34);
      clear_availability(t);
      painted_residual(t);
      commit_tu(t);
      return t;
    endfunction

    // Quadtree
    function void block(int xs, int ys, int size);
      bit split;
      if (xs >= width || ys >= height)
        return;
      split = size == 64 || xs + size > width || ys + size > height;
      if (size > 4 && !split)
        split = rng.chance(knobs.split_pct[$clog2(size) - 2]);
      if (size == 4)
        split = 0;
      if (split) begin
        block(xs, ys, size / 2);
        block(xs + size / 2, ys, size / 2);
        block(xs, ys + size / 2, size / 2);
        block(xs + size / 2, ys + size / 2, size / 2);
      end else begin
        void'(random_tu(xs, ys, size));
      end
    endfunction

    function void painted_block(int xs, int ys, int size);
      if (xs >= width || ys >= height)
        return;
      if (size > 32 || xs + size > width || ys + size > height) begin
        painted_block(xs, ys, size / 2);
        painted_block(xs + size / 2, ys, size / 2);
        painted_block(xs, ys + size / 2, size / 2);
        painted_block(xs + size / 2, ys + size / 2, size / 2);
      end else begin
        void'(painted_tu(xs, ys, size));
      end
    endfunction

    function void ctu(int column, int row);
      block(column * 64, row * 64, 64);
    endfunction

    function void whole_picture(ipr_cfg_t config_in, int height_in);
      begin_picture(config_in, height_in);
      for (int row = 0; row < (height + 63) / 64; row++)
        for (int column = 0; column < (width + 63) / 64; column++)
          ctu(column, row);
    endfunction

    function int beats();
      int total;
      total = 0;
      foreach (tus[i])
        total += tus[i].size * tus[i].size / 4;
      return total;
    endfunction
  endclass

endpackage
