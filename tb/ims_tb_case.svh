// CASE FILES
// Values read from a case folder. A file line never sets the top bit of these
// words, so a top bit still set after $readmemh marks a line that was not read.
localparam int PICTURES_MAX = 20;
localparam int META_MAX = 1 + 6 * PICTURES_MAX;
localparam int LUMA_MAX = 16384;
localparam int RECON_MAX = 4096;
localparam int LIST_MAX = 8192;

logic [32:0]  meta_mem  [META_MAX];
logic [168:0] luma_mem  [LUMA_MAX];
logic [80:0]  recon_mem [RECON_MAX];
logic [128:0] list_mem  [LIST_MAX];

string case_name = "";
int pictures = 0;
int pic_width [PICTURES_MAX];
int pic_height [PICTURES_MAX];
bit pic_far [PICTURES_MAX];
int pic_luma_first [PICTURES_MAX];
int pic_luma_count [PICTURES_MAX];
int pic_recon_first [PICTURES_MAX];
int pic_recon_count [PICTURES_MAX];
int pic_list_first [PICTURES_MAX];
int pic_list_count [PICTURES_MAX];

function automatic int ctu_columns(int width);
  return (width + 127) / 128;
endfunction

function automatic int ctu_rows(int height);
  return (height + 127) / 128;
endfunction

// CU ORDER
// Bits 121 .. 110 of every word that a picture lists, in list order
function automatic void cu_layout(input int width, input int height, ref logic [11:0] layout[$]);
  layout.delete();
  for (int cy = 0; cy < height; cy += 128) begin
    for (int cx = 0; cx < width; cx += 128) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        int qx = cx + 64 * (quadrant % 2);
        int qy = cy + 64 * (quadrant / 2);
        for (int i32 = 0; i32 < 4; i32++) begin
          int x32 = qx + 32 * (i32 % 2);
          int y32 = qy + 32 * (i32 / 2);
          for (int i16 = 0; i16 < 4; i16++) begin
            int x16 = x32 + 16 * (i16 % 2);
            int y16 = y32 + 16 * (i16 / 2);
            for (int i8 = 0; i8 < 4; i8++)
              add_cu(layout, cx, cy, x16 + 8 * (i8 % 2), y16 + 8 * (i8 / 2), 0, width, height);
            add_cu(layout, cx, cy, x16, y16, 1, width, height);
          end
          add_cu(layout, cx, cy, x32, y32, 2, width, height);
        end
        add_cu(layout, cx, cy, qx, qy, 3, width, height);
      end
      layout[layout.size() - 1][11] = 1'b1;
    end
  end
  layout[0][10] = 1'b1;
endfunction

function automatic void add_cu(ref logic [11:0] layout[$], input int cx, input int cy,
                               input int x, input int y, input int size_code,
                               input int width, input int height);
  int size = 8 << size_code;
  if (x + size <= width && y + size <= height)
    layout.push_back({2'b00, 2'(size_code), 4'((y - cy) / 8), 4'((x - cx) / 8)});
endfunction

// LIST WORD TEXT
function automatic string cu_text(logic [127:0] word, int cx, int cy);
  int cost0 = int'(word[74:54]);
  string text;
  text = $sformatf("CU %0dx%0d at (%0d, %0d) first %0d last %0d top %0h, ranks",
                   8 << word[119:118], 8 << word[119:118], cx + 8 * word[113:110],
                   cy + 8 * word[117:114], word[120], word[121], word[127:122]);
  for (int rank = 0; rank < 6; rank++) begin
    int cost = cost0;
    if (rank > 0) cost += int'(word[75 + 7 * (rank - 1) +: 7]);
    text = {text, $sformatf(" %0d:%0d/%0d", word[9 * rank +: 7], word[9 * rank + 7 +: 2], cost)};
  end
  return text;
endfunction

// LOADING
task automatic load_case(string name);
  string folder = {"tests/cases/", name, "/"};
  int luma_lines, recon_lines, list_lines, meta_lines;
  int luma_total = 0, recon_total = 0, list_total = 0;
  logic [11:0] layout[$];

  case_name = name;
  foreach (meta_mem[i]) meta_mem[i] = {1'b1, 32'd0};
  foreach (luma_mem[i]) luma_mem[i] = {1'b1, 168'd0};
  foreach (recon_mem[i]) recon_mem[i] = {1'b1, 80'd0};
  foreach (list_mem[i]) list_mem[i] = {1'b1, 128'd0};
  $readmemh({folder, "meta.hex"}, meta_mem);
  $readmemh({folder, "luma.hex"}, luma_mem);
  $readmemh({folder, "recon.hex"}, recon_mem);
  $readmemh({folder, "list.hex"}, list_mem);

  meta_lines = 0;
  while (meta_lines < META_MAX && !meta_mem[meta_lines][32]) meta_lines++;
  luma_lines = 0;
  while (luma_lines < LUMA_MAX && !luma_mem[luma_lines][168]) luma_lines++;
  recon_lines = 0;
  while (recon_lines < RECON_MAX && !recon_mem[recon_lines][80]) recon_lines++;
  list_lines = 0;
  while (list_lines < LIST_MAX && !list_mem[list_lines][128]) list_lines++;

  if (meta_lines == 0) bench_fail({"case file missing or empty: ", folder, "meta.hex"});
  pictures = int'(meta_mem[0][31:0]);
  if (pictures < 1 || pictures > PICTURES_MAX || meta_lines != 1 + 6 * pictures)
    bench_fail($sformatf("%smeta.hex: %0d lines for %0d pictures", folder, meta_lines, pictures));

  for (int p = 0; p < pictures; p++) begin
    pic_width[p] = int'(meta_mem[1 + 6 * p][31:0]);
    pic_height[p] = int'(meta_mem[2 + 6 * p][31:0]);
    pic_far[p] = meta_mem[3 + 6 * p][0];
    pic_luma_first[p] = luma_total;
    pic_luma_count[p] = int'(meta_mem[4 + 6 * p][31:0]);
    pic_recon_first[p] = recon_total;
    pic_recon_count[p] = int'(meta_mem[5 + 6 * p][31:0]);
    pic_list_first[p] = list_total;
    pic_list_count[p] = int'(meta_mem[6 + 6 * p][31:0]);
    luma_total += pic_luma_count[p];
    recon_total += pic_recon_count[p];
    list_total += pic_list_count[p];
    if (pic_width[p] < 8 || pic_width[p] > 4096 || pic_width[p] % 8 != 0 ||
        pic_height[p] < 8 || pic_height[p] > 65528 || pic_height[p] % 8 != 0 ||
        meta_mem[3 + 6 * p][31:1] != 0)
      bench_fail($sformatf("%smeta.hex: picture %0d has settings %0dx%0d far %0h",
                           folder, p, pic_width[p], pic_height[p], meta_mem[3 + 6 * p][31:0]));
    if (pic_luma_count[p] != pic_width[p] * pic_height[p] / 16 ||
        pic_recon_count[p] != ctu_rows(pic_height[p]) * pic_width[p] / 8)
      bench_fail($sformatf("%smeta.hex: beat counts of picture %0d do not fit %0dx%0d",
                           folder, p, pic_width[p], pic_height[p]));
  end
  if (luma_total > LUMA_MAX || recon_total > RECON_MAX || list_total > LIST_MAX)
    bench_fail({"case too large for the testbench memories: ", name});
  if (luma_lines != luma_total || recon_lines != recon_total || list_lines != list_total)
    bench_fail($sformatf("%s: lines read (luma %0d, recon %0d, list %0d) differ from meta.hex (%0d, %0d, %0d)",
                         folder, luma_lines, recon_lines, list_lines, luma_total, recon_total, list_total));

  // framing and CU order of the expected words
  for (int p = 0; p < pictures; p++) begin
    int ctus = ctu_columns(pic_width[p]) * ctu_rows(pic_height[p]);
    int tlasts = 0;
    for (int beat = 0; beat < pic_luma_count[p]; beat++) begin
      logic [167:0] word = luma_mem[pic_luma_first[p] + beat][167:0];
      if (word[167:162] != 0 || word[161] != (beat == 0))
        bench_fail($sformatf("%sluma.hex: beat %0d of picture %0d has bad tuser or high bits", folder, beat, p));
      tlasts += int'(word[160]);
    end
    if (tlasts != ctus || !luma_mem[pic_luma_first[p] + pic_luma_count[p] - 1][160])
      bench_fail($sformatf("%sluma.hex: picture %0d has %0d beats with tlast for %0d CTUs", folder, p, tlasts, ctus));
    cu_layout(pic_width[p], pic_height[p], layout);
    if (layout.size() != pic_list_count[p])
      bench_fail($sformatf("%smeta.hex: picture %0d lists %0d words, its size has %0d CUs",
                           folder, p, pic_list_count[p], layout.size()));
    for (int i = 0; i < layout.size(); i++) begin
      logic [127:0] word = list_mem[pic_list_first[p] + i][127:0];
      if (word[121:110] != layout[i] || word[127:122] != 0)
        bench_fail($sformatf("%slist.hex: word %0d of picture %0d is out of CU order", folder, i, p));
    end
  end
  $display("case %s: %0d pictures, %0d luma beats, %0d recon beats, %0d list words",
           name, pictures, luma_total, recon_total, list_total);
endtask
