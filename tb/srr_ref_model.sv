package srr_ref_model;

  import srr_pkg::*;

  typedef struct packed {
    logic              valid;
    logic [2:0]        depth_m1;
    logic [27:0]       tag;
    logic [7:0][63:0]  bitmap;
    logic [7:0][63:0]  extent;
  } entry_t;

  typedef struct packed {
    logic [5:0]  index;
    logic [2:0]  layer;
    logic        zero;
    logic [11:0] device;
    logic [47:0] sector;
    logic [6:0]  count;
    logic [39:0] buffer;
  } run_t;

  // command fields
  function automatic logic [15:0] cmd_host_tag(logic [127:0] command);
    return command[CMD_HOST_TAG_LSB +: 16];
  endfunction

  function automatic logic [5:0] cmd_offset(logic [127:0] command);
    return command[CMD_START_LSB +: 6];
  endfunction

  function automatic logic [6:0] cmd_count(logic [127:0] command);
    return command[CMD_COUNT_LSB +: 7];
  endfunction

  function automatic logic [39:0] cmd_buffer(logic [127:0] command);
    return command[CMD_BUFFER_LSB +: 40];
  endfunction

  function automatic logic [127:0] make_command(logic [15:0] host_tag, logic [9:0] volume,
                                                 logic [31:0] start, logic [6:0] count,
                                                 logic [39:0] buffer, logic [22:0] reserved);
    /*verilator no_inline_task*/
    logic [127:0] command;
    command = '0;
    command[CMD_HOST_TAG_LSB +: 16] = host_tag;
    command[CMD_VOLUME_LSB +: 10] = volume;
    command[CMD_START_LSB +: 32] = start;
    command[CMD_COUNT_LSB +: 7] = count;
    command[CMD_BUFFER_LSB +: 40] = buffer;
    command[127:CMD_USED_BITS] = reserved;
    return command;
  endfunction

  // window index and tag
  function automatic logic [35:0] window_key(logic [127:0] command);
    return {command[CMD_VOLUME_LSB +: 10], command[CMD_START_LSB + 6 +: 26]};
  endfunction

  function automatic logic [7:0] key_index(logic [35:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ {4'b0000, key[35:32]};
  endfunction

  function automatic logic [27:0] key_tag(logic [35:0] key);
    return key[35:8];
  endfunction

  function automatic logic [7:0] cmd_index(logic [127:0] command);
    return key_index(window_key(command));
  endfunction

  // range check
  function automatic bit range_error(logic [127:0] command);
    int offset;
    int count;
    offset = int'(cmd_offset(command));
    count = int'(cmd_count(command));
    return count == 0 || count > SECTORS || offset + count > SECTORS;
  endfunction

  function automatic bit entry_hit(entry_t entry, logic [127:0] command);
    return entry.valid && entry.tag == key_tag(window_key(command));
  endfunction

  // resolution to runs
  function automatic int sector_owner(entry_t entry, int sector);
    for (int layer = 0; layer <= int'(entry.depth_m1); layer++) begin
      if (entry.bitmap[layer][sector]) begin
        return layer;
      end
    end
    return LAYERS;
  endfunction

  function automatic void resolve(entry_t entry, logic [127:0] command, ref run_t runs[$]);
    /*verilator no_inline_task*/
    int offset;
    int count;
    int first;
    int owner;
    run_t run;
    runs.delete();
    offset = int'(cmd_offset(command));
    count = int'(cmd_count(command));
    first = offset;
    owner = sector_owner(entry, offset);
    for (int sector = offset + 1; sector <= offset + count; sector++) begin
      if (sector == offset + count || sector_owner(entry, sector) != owner) begin
        run = '0;
        run.index = 6'(runs.size());
        run.zero = owner == LAYERS;
        run.layer = run.zero ? 3'd0 : 3'(owner);
        if (!run.zero) begin
          run.device = entry.extent[owner][EXTENT_DEVICE_LSB +: 12];
          run.sector = entry.extent[owner][47:0] + 48'(first);
        end
        run.count = 7'(sector - first);
        run.buffer = cmd_buffer(command) + 40'(first - offset);
        runs.push_back(run);
        if (sector < offset + count) begin
          first = sector;
          owner = sector_owner(entry, sector);
        end
      end
    end
  endfunction

  function automatic int run_total(entry_t entry, logic [127:0] command);
    run_t runs[$];
    resolve(entry, command, runs);
    return runs.size();
  endfunction

  // port words
  function automatic logic [127:0] subread_word(logic [5:0] context_number, run_t run);
    /*verilator no_inline_task*/
    logic [127:0] word;
    word = '0;
    word[SUB_CONTEXT_LSB +: 6] = context_number;
    word[SUB_INDEX_LSB +: 6] = run.index;
    word[SUB_LAYER_LSB +: 3] = run.layer;
    word[SUB_ZERO_BIT] = run.zero;
    word[SUB_DEVICE_LSB +: 12] = run.device;
    word[SUB_SECTOR_LSB +: 48] = run.sector;
    word[SUB_COUNT_LSB +: 7] = run.count;
    word[SUB_BUFFER_LSB +: 40] = run.buffer;
    return word;
  endfunction

  function automatic logic [127:0] punt_word(logic [127:0] command);
    logic [127:0] word;
    word = '0;
    word[CMD_USED_BITS-1:0] = command[CMD_USED_BITS-1:0];
    word[PUNT_INDEX_LSB +: 8] = cmd_index(command);
    return word;
  endfunction

  function automatic logic [31:0] completion_word(logic [15:0] host_tag, logic [1:0] status, int count);
    logic [31:0] word;
    word = '0;
    word[CPL_HOST_TAG_LSB +: 16] = host_tag;
    word[CPL_STATUS_LSB +: 2] = status;
    word[CPL_COUNT_LSB +: 7] = 7'(count);
    return word;
  endfunction

  function automatic logic [31:0] subcpl_word(logic [5:0] context_number, logic [5:0] index, bit error);
    logic [31:0] word;
    word = '0;
    word[SUBCPL_CONTEXT_LSB +: 6] = context_number;
    word[SUBCPL_INDEX_LSB +: 6] = index;
    word[SUBCPL_ERROR_BIT] = error;
    return word;
  endfunction

  // fill beats, reserved bits carry the caller's filler
  function automatic logic [127:0] fill_word(entry_t entry, logic [7:0] index, int beat, logic [127:0] filler);
    /*verilator no_inline_task*/
    logic [127:0] word;
    if (beat == 0) begin
      word = filler;
      word[FILL_INDEX_LSB +: 8] = index;
      word[FILL_TAG_LSB +: 28] = entry.tag;
      word[FILL_DEPTH_LSB +: 3] = entry.depth_m1;
    end
    else if (beat <= 4) begin
      word = {entry.bitmap[2*beat-1], entry.bitmap[2*beat-2]};
    end
    else begin
      word = {entry.extent[2*beat-9], entry.extent[2*beat-10]};
    end
    return word;
  endfunction

  parameter int STYLE_RANDOM = 0;
  parameter int STYLE_ONE_RUN = 1;
  parameter int STYLE_SPLIT = 2;

  // window contents of the test styles
  function automatic entry_t make_entry(logic [35:0] key, int style);
    /*verilator no_inline_task*/
    entry_t entry;
    int depth;
    int owner;
    int density;
    int sector;
    int length;
    entry.valid = 1'b1;
    entry.tag = key_tag(key);
    for (int layer = 0; layer < LAYERS; layer++) begin
      entry.bitmap[layer] = {$urandom, $urandom};
      entry.extent[layer] = {$urandom, $urandom};
    end
    case (style)
      STYLE_ONE_RUN: begin
        entry.depth_m1 = 3'($urandom_range(7));
        depth = int'(entry.depth_m1) + 1;
        owner = $urandom_range(depth);
        for (int layer = 0; layer < depth; layer++) begin
          if (layer < owner) begin
            entry.bitmap[layer] = '0;
          end
          else if (layer == owner) begin
            entry.bitmap[layer] = '1;
          end
        end
      end
      STYLE_SPLIT: begin
        entry.depth_m1 = 3'($urandom_range(7, 1));
        depth = int'(entry.depth_m1) + 1;
        sector = 0;
        owner = 0;
        while (sector < SECTORS) begin
          owner = (owner + $urandom_range(depth, 1)) % (depth + 1);
          length = $urandom_range(100) < 80 ? 1 : 2;
          for (int step = 0; step < length && sector < SECTORS; step++) begin
            for (int layer = 0; layer < depth; layer++) begin
              entry.bitmap[layer][sector] = layer == owner ? 1'b1 : (layer < owner ? 1'b0 : entry.bitmap[layer][sector]);
            end
            sector++;
          end
        end
      end
      default: begin
        entry.depth_m1 = 3'($urandom_range(7));
        for (int layer = 0; layer < LAYERS; layer++) begin
          density = $urandom_range(5);
          for (int bit_number = 0; bit_number < SECTORS; bit_number++) begin
            case (density)
              0: entry.bitmap[layer][bit_number] = 1'b0;
              1: entry.bitmap[layer][bit_number] = $urandom_range(99) < 5;
              2: entry.bitmap[layer][bit_number] = $urandom_range(99) < 30;
              3: entry.bitmap[layer][bit_number] = $urandom_range(99) < 90;
              4: entry.bitmap[layer][bit_number] = 1'b1;
              default: entry.bitmap[layer][bit_number] = (bit_number / 8) % 2 == layer % 2;
            endcase
          end
        end
      end
    endcase
    return entry;
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      STATUS_OK: return "ok";
      STATUS_PUNTED: return "punted";
      STATUS_RANGE: return "range error";
      default: return "backend error";
    endcase
  endfunction

  // bist macro numbers
  function automatic string macro_name(int number);
    /*verilator no_inline_task*/
    if (number >= MACRO_BITMAP0 && number < MACRO_BITMAP0 + 4) begin
      return $sformatf("bitmap %0d", number - MACRO_BITMAP0);
    end
    if (number >= MACRO_EXTENT0 && number < MACRO_EXTENT0 + 4) begin
      return $sformatf("extent %0d", number - MACRO_EXTENT0);
    end
    if (number == MACRO_TAG) begin
      return "tag";
    end
    return "context";
  endfunction

  function automatic string mask_names(logic [MACROS-1:0] mask);
    /*verilator no_inline_task*/
    string text;
    text = "";
    for (int number = 0; number < MACROS; number++) begin
      if (mask[number]) begin
        text = {text, text == "" ? "" : ", ", macro_name(number)};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  typedef struct packed {
    logic              done;
    logic              busy;
    logic              ignored;
    logic              from_tap;
    logic [MACROS-1:0] pass;
    logic [MACROS-1:0] mask;
  } bist_state_t;

  function automatic bist_state_t bist_from_register(logic [31:0] value);
    bist_state_t state;
    state.pass = value[9:0];
    state.mask = value[19:10];
    state.done = value[20];
    state.busy = value[21];
    state.ignored = value[22];
    state.from_tap = value[23];
    return state;
  endfunction

  function automatic bist_state_t bist_from_tap(logic [23:0] value);
    bist_state_t state;
    state.done = value[0];
    state.busy = value[1];
    state.ignored = value[2];
    state.pass = value[12:3];
    state.mask = value[22:13];
    state.from_tap = value[23];
    return state;
  endfunction

  function automatic logic [31:0] bist_register_value(bist_state_t state);
    return {8'd0, state.from_tap, state.ignored, state.busy, state.done, state.mask, state.pass};
  endfunction

  function automatic logic [23:0] bist_tap_value(bist_state_t state);
    return {state.from_tap, state.mask, state.pass, state.ignored, state.busy, state.done};
  endfunction

  function automatic logic [23:0] bist_tap_start(logic [MACROS-1:0] mask);
    return {11'd0, mask, 3'b001};
  endfunction

  // expected status after a run that every macro passes
  function automatic bist_state_t bist_expected(logic [MACROS-1:0] mask, bit from_tap, bit ignored);
    bist_state_t state;
    state.done = 1'b1;
    state.busy = 1'b0;
    state.ignored = ignored;
    state.from_tap = from_tap;
    state.mask = mask;
    state.pass = mask;
    return state;
  endfunction

  function automatic string bist_text(bist_state_t state);
    /*verilator no_inline_task*/
    return $sformatf("done %0d busy %0d ignored %0d from_tap %0d mask %03h pass %03h",
                     state.done, state.busy, state.ignored, state.from_tap, state.mask, state.pass);
  endfunction

  // one possible result of a hit
  class hit_option;
    run_t runs[$];
  endclass

  class command_record;
    int unsigned     serial;
    logic [127:0]    data;
    longint          accepted_cycle;
    logic [7:0]      index;
    bit              rejected;
    bit              may_miss;
    hit_option       options[$];
    int              state;
    int              context_number;
    int              issued;
    int              completed;
    bit              error;
    bit              punted;
    bit              retired;
    longint          first_subread_cycle;
  endclass

  localparam int OPEN = 0;
  localparam int HIT = 1;
  localparam int MISS = 2;

  typedef struct {
    longint commands;
    longint subreads;
    longint punts;
    longint strays;
    longint range_errors;
    longint fills;
  } counters_t;

  class srr_model;
    entry_t          table_entry[TABLE_ENTRIES];
    bit              in_flux[TABLE_ENTRIES];
    logic [127:0]    fill_words[9];
    int              fill_beats;
    command_record   records[$];
    int unsigned     next_serial;
    counters_t       count;
    longint          completions;
    longint          errors_expected;

    function new();
      reset();
    endfunction

    function void clear_table();
      for (int index = 0; index < TABLE_ENTRIES; index++) begin
        table_entry[index] = '0;
        in_flux[index] = 1'b0;
      end
    endfunction

    // rst_n: table swept, everything outstanding abandoned
    function void reset();
      clear_table();
      fill_beats = 0;
      records.delete();
      count = '{default: 0};
      completions = 0;
    endfunction

    function void clear_counters();
      count = '{default: 0};
    endfunction

    function bit open_on(command_record record, logic [7:0] index);
      return !record.rejected && record.state == OPEN && !record.retired && record.index == index;
    endfunction

    // header opens the entry, last beat writes it
    function void fill_header(logic [127:0] beat);
      logic [7:0] index;
      fill_words[0] = beat;
      fill_beats = 1;
      index = beat[FILL_INDEX_LSB +: 8];
      in_flux[index] = 1'b1;
      foreach (records[position]) begin
        if (open_on(records[position], index)) begin
          records[position].may_miss = 1'b1;
        end
      end
    endfunction

    function bit fill_beat_is_header();
      return fill_beats == 0;
    endfunction

    function bit fill_data(logic [127:0] beat);
      fill_words[fill_beats] = beat;
      fill_beats++;
      return fill_beats == 9;
    endfunction

    function void fill_finish();
      entry_t entry;
      logic [7:0] index;
      hit_option option;
      index = fill_words[0][FILL_INDEX_LSB +: 8];
      entry.valid = 1'b1;
      entry.tag = fill_words[0][FILL_TAG_LSB +: 28];
      entry.depth_m1 = fill_words[0][FILL_DEPTH_LSB +: 3];
      for (int word = 0; word < 4; word++) begin
        entry.bitmap[2*word] = fill_words[1+word][63:0];
        entry.bitmap[2*word+1] = fill_words[1+word][127:64];
        entry.extent[2*word] = fill_words[5+word][63:0];
        entry.extent[2*word+1] = fill_words[5+word][127:64];
      end
      table_entry[index] = entry;
      in_flux[index] = 1'b0;
      fill_beats = 0;
      count.fills++;
      foreach (records[position]) begin
        if (open_on(records[position], index) && entry_hit(entry, records[position].data)) begin
          option = new();
          resolve(entry, records[position].data, option.runs);
          records[position].options.push_back(option);
        end
      end
    endfunction

    function command_record command(logic [127:0] data, longint cycle);
      command_record record;
      hit_option option;
      record = new();
      record.serial = next_serial;
      next_serial++;
      record.data = data;
      record.accepted_cycle = cycle;
      record.index = cmd_index(data);
      record.rejected = range_error(data);
      record.state = OPEN;
      record.context_number = -1;
      record.first_subread_cycle = -1;
      count.commands++;
      if (record.rejected) begin
        count.range_errors++;
      end
      else begin
        if (entry_hit(table_entry[record.index], data)) begin
          option = new();
          resolve(table_entry[record.index], data, option.runs);
          record.options.push_back(option);
        end
        record.may_miss = in_flux[record.index] || record.options.size() == 0;
      end
      records.push_back(record);
      return record;
    endfunction

    function string describe(command_record record);
      return $sformatf("command %0d (host tag %04h, index %02h, offset %0d, count %0d)", record.serial,
                       cmd_host_tag(record.data), record.index, cmd_offset(record.data), cmd_count(record.data));
    endfunction

    function void keep_matching(command_record record, logic [127:0] word);
      hit_option kept[$];
      foreach (record.options[number]) begin
        if (record.options[number].runs.size() > record.issued &&
            subread_word(word[5:0], record.options[number].runs[record.issued]) == word) begin
          kept.push_back(record.options[number]);
        end
      end
      record.options = kept;
    endfunction

    function bit option_matches(command_record record, logic [127:0] word);
      foreach (record.options[number]) begin
        if (record.options[number].runs.size() > record.issued &&
            subread_word(word[5:0], record.options[number].runs[record.issued]) == word) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit has_more(command_record record);
      foreach (record.options[number]) begin
        if (record.options[number].runs.size() > record.issued) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit has_exact(command_record record);
      foreach (record.options[number]) begin
        if (record.options[number].runs.size() == record.issued) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string expected_subread(command_record record);
      if (record.options.size() == 0 || record.options[0].runs.size() <= record.issued) begin
        return "none";
      end
      return $sformatf("%032h", subread_word(6'(record.context_number < 0 ? 0 : record.context_number),
                                             record.options[0].runs[record.issued]));
    endfunction

    // a sub-read leaves; returns "" or the reason for a failure
    function string subread(logic [127:0] word, longint cycle);
      count.subreads++;
      foreach (records[position]) begin
        command_record record;
        record = records[position];
        if (record.rejected || record.retired || record.state == MISS) begin
          continue;
        end
        if (record.state == OPEN && record.options.size() == 0) begin
          continue;
        end
        if (record.state == HIT && !has_more(record)) begin
          continue;
        end
        if (option_matches(record, word)) begin
          if (record.state == OPEN) begin
            foreach (records[other]) begin
              if (records[other] != record && records[other].state == HIT && !records[other].retired &&
                  records[other].context_number == int'(word[5:0])) begin
                return $sformatf("%s takes context %0d, still held by %s", describe(record), word[5:0],
                                 describe(records[other]));
              end
            end
            record.state = HIT;
            record.context_number = int'(word[5:0]);
            record.first_subread_cycle = cycle;
          end
          else if (int'(word[5:0]) != record.context_number) begin
            return $sformatf("sub-read %032h of %s names context %0d, its first sub-read named %0d", word,
                             describe(record), word[5:0], record.context_number);
          end
          keep_matching(record, word);
          record.issued++;
          return "";
        end
        if (record.state == HIT) begin
          if (has_exact(record)) begin
            continue;
          end
          return $sformatf("sub-read %032h, expected %s as run %0d of %s", word, expected_subread(record),
                           record.issued, describe(record));
        end
        if (record.may_miss) begin
          record.options.delete();
          continue;
        end
        return $sformatf("sub-read %032h, expected %s as run 0 of %s", word, expected_subread(record),
                         describe(record));
      end
      return $sformatf("sub-read %032h matches no outstanding command", word);
    endfunction

    // a punt leaves; in command order among punts
    function string punt(logic [127:0] word);
      count.punts++;
      foreach (records[position]) begin
        command_record record;
        record = records[position];
        if (record.rejected || record.punted || record.state == HIT) begin
          continue;
        end
        if (record.state == OPEN && !record.may_miss) begin
          continue;
        end
        if (word == punt_word(record.data)) begin
          record.state = MISS;
          record.punted = 1'b1;
          return "";
        end
        if (record.state == MISS || record.options.size() == 0) begin
          return $sformatf("punt %032h, expected %032h of %s", word, punt_word(record.data), describe(record));
        end
        record.may_miss = 1'b0;
      end
      return $sformatf("punt %032h matches no command that can miss", word);
    endfunction

    // a real completion from the backend; returns 0 when the model holds it a stray
    function bit subread_completion(logic [5:0] context_number, bit error);
      foreach (records[position]) begin
        command_record record;
        record = records[position];
        if (record.state == HIT && !record.retired && record.context_number == int'(context_number) &&
            record.completed < record.issued) begin
          record.completed++;
          record.error |= error;
          if (error) begin
            errors_expected++;
          end
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void stray();
      count.strays++;
    endfunction

    // a read completion leaves; in command order over all commands
    function string completion(logic [31:0] word);
      command_record record;
      logic [1:0] status;
      int runs;
      record = null;
      foreach (records[position]) begin
        if (!records[position].retired) begin
          record = records[position];
          break;
        end
      end
      if (record == null) begin
        return $sformatf("read completion %08h with no command outstanding", word);
      end
      completions++;
      status = word[CPL_STATUS_LSB +: 2];
      runs = int'(word[CPL_COUNT_LSB +: 7]);
      if (word[CPL_HOST_TAG_LSB +: 16] != cmd_host_tag(record.data)) begin
        return $sformatf("read completion %08h, expected host tag %04h of %s", word, cmd_host_tag(record.data),
                         describe(record));
      end
      record.retired = 1'b1;
      if (record.rejected) begin
        if (word != completion_word(cmd_host_tag(record.data), STATUS_RANGE, 0)) begin
          return $sformatf("read completion %08h, expected range error with count 0 for %s", word, describe(record));
        end
      end
      else if (record.state == OPEN && status == STATUS_PUNTED && record.may_miss) begin
        record.state = MISS;
        if (word != completion_word(cmd_host_tag(record.data), STATUS_PUNTED, 0)) begin
          return $sformatf("read completion %08h, expected punted with count 0 for %s", word, describe(record));
        end
      end
      else if (record.state == MISS) begin
        if (word != completion_word(cmd_host_tag(record.data), STATUS_PUNTED, 0)) begin
          return $sformatf("read completion %08h, expected punted with count 0 for %s", word, describe(record));
        end
      end
      else if (record.state == HIT) begin
        if (!has_exact(record)) begin
          return $sformatf("read completion %08h of %s after %0d of its sub-reads, expected %s", word,
                           describe(record), record.issued, expected_subread(record));
        end
        if (record.completed != record.issued) begin
          return $sformatf("read completion %08h of %s after %0d of its %0d sub-read completions", word,
                           describe(record), record.completed, record.issued);
        end
        if (word != completion_word(cmd_host_tag(record.data), record.error ? STATUS_BACKEND : STATUS_OK,
                                    record.issued)) begin
          return $sformatf("read completion %08h of %s, expected %s with count %0d", word, describe(record),
                           status_name(record.error ? STATUS_BACKEND : STATUS_OK), record.issued);
        end
      end
      else begin
        return $sformatf("read completion %08h (%s) of %s before any of its sub-reads", word,
                         status_name(status), describe(record));
      end
      while (records.size() > 0 && records[0].retired && (records[0].state != MISS || records[0].punted)) begin
        void'(records.pop_front());
      end
      return "";
    endfunction

    function int outstanding();
      int total;
      total = 0;
      foreach (records[position]) begin
        if (!records[position].retired) begin
          total++;
        end
      end
      return total;
    endfunction

    function int punts_owed();
      int total;
      total = 0;
      foreach (records[position]) begin
        if (records[position].state == MISS && !records[position].punted) begin
          total++;
        end
      end
      return total;
    endfunction

    // the first command that still owes a punt or a completion
    function string oldest_open();
      foreach (records[position]) begin
        if (!records[position].retired || (records[position].state == MISS && !records[position].punted)) begin
          return $sformatf("%s state %0d issued %0d completed %0d retired %0d", describe(records[position]),
                           records[position].state, records[position].issued, records[position].completed,
                           records[position].retired);
        end
      end
      return "none";
    endfunction

    function bit quiet();
      return outstanding() == 0 && punts_owed() == 0;
    endfunction

    function bit context_live(int context_number);
      foreach (records[position]) begin
        if (records[position].state == HIT && !records[position].retired &&
            records[position].context_number == context_number) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // a context whose count is zero and which an older command keeps from retiring
    function int counted_out_context();
      bit older_busy;
      older_busy = 1'b0;
      foreach (records[position]) begin
        command_record record;
        record = records[position];
        if (record.retired) begin
          continue;
        end
        if (older_busy && record.state == HIT && !has_more(record) && record.completed == record.issued) begin
          return record.context_number;
        end
        if (record.state == HIT && record.completed < record.issued) begin
          older_busy = 1'b1;
        end
      end
      return -1;
    endfunction
  endclass

endpackage
