// Model case files

  localparam int MAX_SYMBOLS = 128;
  localparam int MAX_TABLE_SETS = 16;

  string case_folder = "tests/cases";
  string case_name = "";
  int case_symbol_count = 0;
  int case_table_sets = 0;

  // One spare top bit marks lines that the file did not fill
  logic [35:0] case_samples [0:MAX_SYMBOLS*34-1];
  logic [28:0] case_tables [0:MAX_TABLE_SETS*128-1];
  logic [15:0] case_symbols [0:MAX_SYMBOLS-1];
  logic [24:0] case_labels [0:MAX_SYMBOLS*16-1];

  function automatic int count_filled_samples();
    int count = 0;
    while (count < MAX_SYMBOLS * 34 && !case_samples[count][35]) count++;
    return count;
  endfunction

  function automatic int count_filled_tables();
    int count = 0;
    while (count < MAX_TABLE_SETS * 128 && !case_tables[count][28]) count++;
    return count;
  endfunction

  function automatic int count_filled_symbols();
    int count = 0;
    while (count < MAX_SYMBOLS && !case_symbols[count][15]) count++;
    return count;
  endfunction

  function automatic int count_filled_labels();
    int count = 0;
    while (count < MAX_SYMBOLS * 16 && !case_labels[count][24]) count++;
    return count;
  endfunction

  task automatic load_case(string name);
    int samples;
    int tables;
    int labels;
    int failures_before;
    case_name = name;
    failures_before = failures;

    // Mark every line as empty
    for (int i = 0; i < MAX_SYMBOLS * 34; i++) case_samples[i] = {4'h8, 32'h0};
    for (int i = 0; i < MAX_TABLE_SETS * 128; i++) case_tables[i] = {1'b1, 28'h0};
    for (int i = 0; i < MAX_SYMBOLS; i++) case_symbols[i] = 16'h8000;
    for (int i = 0; i < MAX_SYMBOLS * 16; i++) case_labels[i] = {1'b1, 24'h0};

    // Read the four files
    $readmemh({case_folder, "/", name, ".samples.hex"}, case_samples);
    $readmemh({case_folder, "/", name, ".tables.hex"}, case_tables);
    $readmemh({case_folder, "/", name, ".symbols.hex"}, case_symbols);
    $readmemh({case_folder, "/", name, ".labels.hex"}, case_labels);

    // Check that the files agree
    case_symbol_count = count_filled_symbols();
    samples = count_filled_samples();
    tables = count_filled_tables();
    labels = count_filled_labels();
    case_table_sets = tables / 128;
    if (case_symbol_count == 0) report_failure($sformatf("case %s has no symbols", name));
    if (samples != 34 * case_symbol_count) report_failure($sformatf("case %s has %0d sample lines for %0d symbols", name, samples, case_symbol_count));
    if (labels != 16 * case_symbol_count) report_failure($sformatf("case %s has %0d label lines for %0d symbols", name, labels, case_symbol_count));
    if (tables == 0 || tables % 128 != 0) report_failure($sformatf("case %s has %0d table lines", name, tables));
    for (int s = 0; s < case_symbol_count; s++) begin
      if (case_iterations(s) < 1) report_failure($sformatf("case %s symbol %0d has iteration count 0", name, s));
      if (case_table_set(s) >= case_table_sets) report_failure($sformatf("case %s symbol %0d uses table set %0d of %0d", name, s, case_table_set(s), case_table_sets));
      for (int b = 0; b < 34; b++) begin
        if (case_samples[s * 34 + b][32] != (b == 0)) report_failure($sformatf("case %s symbol %0d beat %0d has a wrong start flag", name, s, b));
      end
    end
    $display("bench: case %s, %0d symbols, %0d table sets", name, case_symbol_count, case_table_sets);
    if (failures != failures_before) finish_bench();
  endtask

  function automatic int case_iterations(int symbol);
    return int'(case_symbols[symbol][1:0]);
  endfunction

  function automatic logic case_copy(int symbol);
    return case_symbols[symbol][4];
  endfunction

  function automatic int case_table_set(int symbol);
    return int'(case_symbols[symbol][11:8]);
  endfunction

  function automatic logic [27:0] case_equalizer_word(int set, int bin);
    return case_tables[set * 128 + bin][27:0];
  endfunction

  function automatic logic [27:0] case_channel_word(int set, int bin);
    return case_tables[set * 128 + 64 + bin][27:0];
  endfunction

  function automatic logic [31:0] case_beat_data(int symbol, int beat);
    return case_samples[symbol * 34 + beat][31:0];
  endfunction

  function automatic logic [23:0] case_label_beat(int symbol, int beat);
    return case_labels[symbol * 16 + beat][23:0];
  endfunction
