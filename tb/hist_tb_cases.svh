// ----------------------------------------------------------------------------
// hist_tb_cases.svh : player of the reference model's case files
// ----------------------------------------------------------------------------

// cases written by the generator of the reference model, in its order
localparam int CASE_COUNT = 9;
localparam int CASE_WORDS = 262144;

string       case_names [CASE_COUNT] = '{"basic_4x4", "shapes_tall", "shapes_flat", "staging_drops",
                                         "saturation", "window_ends", "masks_from_stats",
                                         "rebalance_wrap", "dropped_subframe"};

// Every gap sweeps 8,192 words, so the full set takes about 400,000 cycles. The sign-off
// run plays the cases marked here, and the other runs check the rest on their own
// stimulus (doc/design_review.rst); +long plays every case.
bit          case_short [CASE_COUNT] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
logic [31:0] case_words [CASE_WORDS];

task automatic play_case(input string name);
  string       path;
  int          fd;
  int          index;
  logic [31:0] command;
  logic [31:0] data;
  int          events;
  int          waited;
  bit          aligned;
  int          records;

  path = {"tests/cases/", name, ".hex"};
  fd = $fopen(path, "r");
  if (fd == 0)
    fail($sformatf("case file %s is missing (model/gen_cases.py writes it)", path));
  $fclose(fd);
  for (int k = 0; k < CASE_WORDS; k++)
    case_words[k] = 32'hFFFF_FFFF;
  $readmemh(path, case_words);

  start_run();
  case_expected.delete();
  link_capture = 1'b1;
  index   = 0;
  aligned = 1'b0;
  records = 0;
  forever begin
    if (index >= CASE_WORDS)
      fail($sformatf("case %s runs past its end", name));
    command = case_words[index];
    case (command[31:28])
      4'h1: begin
        aligned = 1'b0;
        reg_write(case_words[index + 1][11:0], case_words[index + 2]);
        index += 3;
      end
      4'h6: begin
        aligned = 1'b0;
        reg_read(case_words[index + 1][11:0], data);
        if (data !== case_words[index + 2])
          fail($sformatf("case %s: read 0x%03h gave %08h, expected %08h", name,
                         case_words[index + 1][11:0], data, case_words[index + 2]));
        index += 3;
      end
      4'h2: begin
        if (!aligned)
          clk_tick();
        aligned = 1'b1;
        events  = command[19:0];
        slot_clear();
        for (int k = 0; k < events; k++)
          slot_event(case_words[index + 1 + k][23:16], case_words[index + 1 + k][11:0]);
        fe_slot(command[24:20], command[27]);
        index += 1 + events;
      end
      4'h3: begin
        fe_wait_gap(GAP_LIMIT);
        aligned = 1'b1;
        index += 1;
      end
      4'h4: begin
        case_expected.push_back({case_words[index + 1], case_words[index + 2]});
        records++;
        index += 3;
      end
      4'h5: begin
        if (!aligned)
          clk_tick();
        aligned = 1'b1;
        wait_clk(command[23:0]);
        index += 1;
      end
      4'h7: break;
      default:
        fail($sformatf("case %s: unknown command %08h at word %0d", name, command, index));
    endcase
  end

  // every listed record, and nothing after them
  waited = 0;
  while (case_expected.size() != 0) begin
    @(posedge clk);
    waited++;
    if (waited > 4000)
      fail($sformatf("case %s: %0d records never arrived, next %s", name, case_expected.size(),
                     record_text(case_expected[0])));
  end
  wait_clk(50);
  link_capture = 1'b0;
  note($sformatf("case %s passed, %0d records", name, records));
endtask

// +cases=NAME plays one case, +cases=FIRST..LAST a range of the list, +long all of them
task automatic test_model_cases();
  string range;
  string first_name;
  string last_name;
  int    first;
  int    last;
  first = 0;
  last  = CASE_COUNT - 1;
  if ($value$plusargs("cases=%s", range)) begin
    first_name = range;
    last_name  = range;
    for (int k = 0; k + 1 < range.len(); k++)
      if (range[k] == "." && range[k + 1] == ".") begin
        first_name = range.substr(0, k - 1);
        last_name  = range.substr(k + 2, range.len() - 1);
      end
    first = -1;
    last  = -1;
    for (int k = 0; k < CASE_COUNT; k++) begin
      if (case_names[k] == first_name)
        first = k;
      if (case_names[k] == last_name)
        last = k;
    end
    if (first < 0 || last < first)
      fail($sformatf("+cases=%s does not name a case or a range of the case list", range));
  end
  for (int k = first; k <= last; k++)
    if (case_short[k] || range != "" || $test$plusargs("long"))
      play_case(case_names[k]);
endtask
