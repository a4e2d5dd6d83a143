// Picture, CU records and reference model shared by the partition testbench and its lane checker.
package ims_part_tb_pkg;
  import ims_pkg::*;

  // CU RECORD
  class cu_rec;
    int         index;                        // dispatch order since reset
    int         quadrant;                     // quadrant sequence number, bank is its parity
    int         cx, cy;                       // CTU origin
    int         x0, y0, size;
    bit         far;
    bit         left, above;
    int         ar, bl;                       // available samples
    int         ref_count;
    logic [6:0] mpm [4];
    int         dispatch_cycle;
  endclass

  // PICTURE
  int width, height;
  int part;
  byte unsigned orig [];
  byte unsigned recon [];                     // row above each CTU row, (cy / 128) * width + x

  // dispatched CUs, appended by the driver and read by the checker
  cu_rec dispatched [$];

  // rank entries expected at the partition's outputs
  typedef struct packed {
    logic [COST_W-1:0] cost;
    logic [MODE_W-1:0] mode;
    logic [LINE_W-1:0] line;
    logic [SLOT_W-1:0] slot;
    logic              first;
  } rank_t;

  rank_t rank_expected [$];
  bit    lanes_standin;                       // the stand-in sets this and fills rank_expected
  int    cu_last_edge [$];                    // edge of each CU's last issue, for the rank latency

  // results of the checker
  int errors;
  int issues_seen;
  int views_checked;
  int cus_finished;
  int gap_cu;                                 // extra cycles before the first issue of a CU
  int gap_far;                                // before the first far-line issue
  int gap_other;
  int quadrant_first [int];                   // edge of the quadrant's first issue
  int quadrant_last [int];
  int quadrant_cycles [int];                  // sum of the budgets of its CUs

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR: %s", text);
    end
  endfunction

  // Sample as the top sends it: the row above the CTU comes from the RDO stage,
  // and rows further up arrive as zero.
  function automatic int pixel(int x, int y, int cy);
    if (x < 0 || y < 0 || x >= width || y >= height) return 0;
    if (y == cy - 1) return recon[(cy / 128) * width + x];
    if (y < cy - 1) return 0;
    return orig[y * width + x];
  endfunction

  function automatic int zorder(int x, int y);
    int z;
    z = 0;
    for (int b = 0; b < 4; b++) begin
      z |= ((x >> (3 + b)) & 1) << (2 * b);
      z |= ((y >> (3 + b)) & 1) << (2 * b + 1);
    end
    return z;
  endfunction

  function automatic int clip(int value, int high);
    return value < 0 ? 0 : value > high ? high : value;
  endfunction

  // Availability figures, as the specification defines them
  function automatic void figures(cu_rec c);
    int s;
    s = c.size;
    c.left = c.x0 > 0;
    c.above = c.y0 > 0;
    if (c.y0 == 0) begin
      c.ar = 0;
    end else if (c.y0 == c.cy) begin
      c.ar = clip(width - c.x0 - s, s);
    end else if (c.x0 + s >= c.cx + 128) begin
      c.ar = 0;
    end else if (zorder(c.x0 + s - c.cx, c.y0 - s - c.cy) > zorder(c.x0 - c.cx, c.y0 - c.cy)) begin
      c.ar = 0;
    end else begin
      c.ar = clip(width - c.x0 - s, s);
    end
    if (c.x0 == 0 || c.y0 + s >= c.cy + 128) begin
      c.bl = 0;
    end else if (c.x0 - s >= c.cx && zorder(c.x0 - s - c.cx, c.y0 + s - c.cy) > zorder(c.x0 - c.cx, c.y0 - c.cy)) begin
      c.bl = 0;
    end else begin
      c.bl = clip(height - c.y0 - s, s);
    end
  endfunction

  // Reference blocks: side 0 above (a = 0 .. S/2), 1 left (l = 0 .. S/2-1)
  function automatic bit block_available(cu_rec c, bit side, int index);
    int quarter;
    quarter = c.size / 4;
    if (!side) begin
      if (index == 0) return c.left && c.above;
      if (index <= quarter) return c.above;
      return c.above && (index - quarter) * 4 <= c.ar;
    end
    if (index < quarter) return c.left;
    return c.left && (index - quarter) * 4 < c.bl;
  endfunction

  function automatic void block_origin(cu_rec c, bit side, int index, output int x, output int y);
    if (!side) begin
      x = c.x0 - 4 + 4 * index;
      y = c.y0 - 4;
    end else begin
      x = c.x0 - 4;
      y = c.y0 + 4 * index;
    end
  endfunction

  function automatic bit block_in_quadrant(cu_rec c, int x, int y);
    int qx, qy;
    qx = c.cx + ((c.x0 - c.cx) / 64) * 64;
    qy = c.cy + ((c.y0 - c.cy) / 64) * 64;
    return x >= qx && x < qx + 64 && y >= qy && y < qy + 64;
  endfunction

  function automatic logic [127:0] block_word(int x, int y, int cy);
    logic [127:0] word;
    for (int r = 0; r < 4; r++) begin
      for (int col = 0; col < 4; col++) begin
        word[8 * (4 * r + col) +: 8] = 8'(pixel(x + col, y + r, cy));
      end
    end
    return word;
  endfunction

  // REFERENCE LINES
  // Substituted line of distance d, index k + d for k = -d .. 2S-1
  function automatic void line_samples(cu_rec c, int d, output int top [], output int left []);
    int s, n, count;
    int value [];
    bit avail [];
    int first;
    s = c.size;
    n = 2 * s + d;
    top = new[n];
    left = new[n];
    // sequence: left[2S-1] .. left[-d+1], corner, top[-d+1] .. top[2S-1]
    count = 4 * s + 2 * d - 1;
    value = new[count];
    avail = new[count];
    for (int i = 0; i < count; i++) begin
      int k;
      bit on_left;
      on_left = i < 2 * s + d - 1;
      k = on_left ? 2 * s - 1 - i : i - (2 * s + d - 1) - d;
      if (i == 2 * s + d - 1) begin
        k = -d;
      end
      if (k < 0) begin
        avail[i] = c.left && c.above;
      end else if (k < s) begin
        avail[i] = on_left ? c.left : c.above;
      end else begin
        avail[i] = on_left ? (k - s < c.bl) : (k - s < c.ar);
      end
      if (on_left || i == 2 * s + d - 1) begin
        value[i] = pixel(c.x0 - d, c.y0 + k, c.cy);
      end else begin
        value[i] = pixel(c.x0 + k, c.y0 - d, c.cy);
      end
    end
    first = -1;
    for (int i = 0; i < count; i++) begin
      if (avail[i] && first < 0) first = i;
    end
    for (int i = 0; i < count; i++) begin
      if (first < 0) begin
        value[i] = 128;
      end else if (i < first) begin
        value[i] = value[first];
      end else if (!avail[i]) begin
        value[i] = value[i - 1];
      end
    end
    for (int i = 0; i < count; i++) begin
      if (i < 2 * s + d - 1) begin
        left[(2 * s - 1 - i) + d] = value[i];
      end else if (i == 2 * s + d - 1) begin
        left[0] = value[i];
        top[0] = value[i];
      end else begin
        top[i - (2 * s + d - 1)] = value[i];
      end
    end
  endfunction

  function automatic int dc_mean(cu_rec c, int d);
    int top [];
    int left [];
    int sum, shift;
    line_samples(c, d, top, left);
    sum = c.size;
    for (int k = 0; k < c.size; k++) begin
      sum += top[k + d] + left[k + d];
    end
    shift = $clog2(c.size) + 1;
    return sum >> shift;
  endfunction

  // ISSUE ORDER
  typedef struct {
    int         slot;
    int         mode;
    int         line;
    int         bx, by;
    bit         cand_first, cand_last, cu_last;
  } issue_t;

  function automatic void slot_of(cu_rec c, int slot, output int mode, output int line);
    int global_slot, k;
    global_slot = 4 * slot + part;
    k = global_slot - FIXED_SLOTS;
    if (global_slot < FIXED_SLOTS) begin
      mode = int'(fixed_mode(global_slot));
      line = 0;
    end else if (c.far) begin
      mode = int'(c.mpm[k % FAR_MPMS]);
      line = (k < FAR_MPMS) ? 1 : 2;
    end else begin
      mode = int'(spare_mode(k));
      line = 0;
    end
  endfunction

  function automatic void issue_order(cu_rec c, ref issue_t order [$]);
    int blocks;
    blocks = c.size / 4;
    order.delete();
    for (int group = 0; group < 2; group++) begin
      for (int by = 0; by < blocks; by++) begin
        for (int bx = 0; bx < blocks; bx++) begin
          for (int slot = 0; slot < PART_SLOTS; slot++) begin
            issue_t item;
            if ((slot >= PART_FIXED) != (group == 1)) continue;
            item.slot = slot;
            slot_of(c, slot, item.mode, item.line);
            item.bx = bx;
            item.by = by;
            item.cand_first = bx == 0 && by == 0;
            item.cand_last = bx == blocks - 1 && by == blocks - 1;
            item.cu_last = item.cand_last && slot == PART_SLOTS - 1;
            order.push_back(item);
          end
        end
      end
    end
  endfunction

endpackage
