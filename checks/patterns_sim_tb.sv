// ============================================================================
// patterns_sim_tb.sv : apply the STIL test patterns to the netlist
// ============================================================================
`timescale 1ns/1ps

module patterns_sim_tb;

  import patterns_sim_stil::*;

  localparam int REPORTED        = 12;
  localparam int FOUR_STATE_LAST = 19;

  // ==========================================================================
  // Block
  // ==========================================================================
  // The package patterns_sim_stil and the modules patterns_sim_block and
  // patterns_sim_cells are written from the STIL. The block takes every
  // input and output in the order of its Signals.
  logic [INPUTS-1:0]  drive = 'x;
  wire  [OUTPUTS-1:0] sense;

  patterns_sim_block block (.drive(drive), .sense(sense));
  patterns_sim_cells cells ();

  // the fault of the section, 0 for none, and the one that the faulty
  // netlist reads: the same, or 0 while the fault is taken out
  int fault_select = 0;
  int fault_live   = 0;

  // ==========================================================================
  // Stream
  // ==========================================================================
  byte    input_code [INPUTS];
  byte    output_code[OUTPUTS];
  int     pattern;
  bit     compare;
  string  label;
  string  procedure;
  int     cycle_in_call;
  int     shift;
  bit     shifting;

  int     cycles;
  int     patterns;
  string  last_label;
  longint strobes;
  longint mismatches;
  longint unknowns;
  longint early_strobes;
  longint early_unknowns;
  int     reported;

  // per fault section
  string  fault_text;
  int     section_mismatches;
  int     section_known;
  longint section_strobes;
  string  first_mismatch;
  int     faults_run;
  int     faults_seen;
  int     controls_run;
  int     controls_clean;
  int     section_failures;

  function automatic logic input_value(byte code);
    case (code)
      "0", "P": return 1'b0;
      "1":      return 1'b1;
      "Z":      return 1'bz;
      default:  return 1'bx;
    endcase
  endfunction

  // Name of the strobe, with the scan cell for an unload
  function automatic string strobe_name(int index);
    string text;
    int    chain;
    int    position;
    text = $sformatf("pattern %0d %s", pattern, procedure);
    chain = chain_of[index];
    if (shifting && chain >= 0) begin
      position = chain_length[chain] - 1 - shift;
      return $sformatf("%s shift %0d %s %s", text, shift, output_name[index],
                       position >= 0 ? cells.name[chain][position] : "(padding)");
    end
    return $sformatf("%s cycle %0d %s", text, cycle_in_call, output_name[index]);
  endfunction

  task automatic strobe_outputs();
    logic expected;
    logic actual;
    if (!compare) begin
      return;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_code[index] != "L" && output_code[index] != "H") begin
        continue;
      end
      expected = (output_code[index] == "H");
      actual   = sense[index];
      strobes++;
      section_strobes++;
      if (pattern <= FOUR_STATE_LAST) begin
        early_strobes++;
      end
      if (actual === expected) begin
        continue;
      end
      mismatches++;
      section_mismatches++;
      if (!$isunknown(actual)) begin
        section_known++;
      end
      if ($isunknown(actual)) begin
        unknowns++;
        if (pattern <= FOUR_STATE_LAST) begin
          early_unknowns++;
        end
      end
      // the first mismatch of a control run, the first known one of a fault run
      if (fault_select == 0 ? section_mismatches == 1 : !$isunknown(actual) && section_known == 1) begin
        first_mismatch = $sformatf("%s expected %b got %b", strobe_name(index), expected, actual);
      end
      if (fault_select == 0 && reported < REPORTED) begin
        reported++;
        $display("MISMATCH %s expected %b got %b", strobe_name(index), expected, actual);
      end
    end
  endtask

  // One tester cycle: inputs at APPLY, strobe, then the clock pulse
  task automatic run_cycle();
    #(APPLY);
    for (int index = 0; index < INPUTS; index++) begin
      drive[index] = input_value(input_code[index]);
    end
    #(STROBE - APPLY);
    strobe_outputs();
    #(RISE - STROBE);
    for (int index = 0; index < INPUTS; index++) begin
      if (input_code[index] == "P") begin
        drive[index] = 1'b1;
      end
    end
    #(FALL - RISE);
    for (int index = 0; index < INPUTS; index++) begin
      if (input_code[index] == "P") begin
        drive[index] = 1'b0;
      end
    end
    #(PERIOD - FALL);
    cycles++;
    cycle_in_call++;
    if (shifting) begin
      shift++;
    end
  endtask

  function automatic bit codes_read(string line, int start, int count, bit outputs);
    if (line.len() < start + count) begin
      return 1'b0;
    end
    for (int index = 0; index < count; index++) begin
      if (outputs) begin
        if (!(line[start + index] inside {"L", "H", "X"})) begin
          return 1'b0;
        end
        output_code[index] = line[start + index];
      end else begin
        if (!(line[start + index] inside {"0", "1", "X", "Z", "P"})) begin
          return 1'b0;
        end
        input_code[index] = line[start + index];
      end
    end
    return 1'b1;
  endfunction

  function automatic bit scan_codes_read(string line);
    if (line.len() < 19 || line[10] != " ") begin
      return 1'b0;
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (!(line[2 + bit_index] inside {"0", "1", "X", "Z", "P"}) || !(line[11 + bit_index] inside {"L", "H", "X"})) begin
        return 1'b0;
      end
      input_code[scan_in_at[bit_index]]   = line[2 + bit_index];
      output_code[scan_out_at[bit_index]] = line[11 + bit_index];
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Fault sections
  // ==========================================================================
  // A control section runs a pattern with no fault and must match. A fault
  // section must show at least one known mismatch (0 against 1) on its
  // pattern: an X where a 0 or 1 is expected may stand for either value in
  // the chip, so it does not count.
  task automatic close_section();
    string verdict;
    bit    seen;
    if (fault_select == 0) begin
      controls_run++;
      verdict = (section_mismatches == 0 && section_strobes > 0) ? "clean" : "FAIL";
      if (verdict == "clean") begin
        controls_clean++;
      end else begin
        section_failures++;
      end
      $display("control %s %8d strobes %6d mismatches  %s", fault_text, section_strobes, section_mismatches,
               verdict == "clean" ? "clean" : {"FAIL, first ", first_mismatch});
    end else begin
      faults_run++;
      seen = section_known > 0;
      if (seen) begin
        faults_seen++;
      end else begin
        section_failures++;
      end
      $display("fault %4d %s %6d mismatches %6d known  %s", fault_select, fault_text, section_mismatches,
               section_known, seen ? {"first ", first_mismatch} : "FAIL, no known mismatch");
    end
    fault_select = 0;
    fault_live   = 0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int    file;
    string line;
    int    number;
    int    count;
    bit    ended;

    file = $fopen(STREAM, "r");
    if (file == 0) begin
      $fatal(1, "PATTERNS SIM FAIL: stream %s not opened", STREAM);
    end

    number = 0;
    ended  = 1'b0;
    while (!ended && $fgets(line, file)) begin
      number++;
      case (line[0])
        "C": begin
          count = $sscanf(line, "C %d %d %s %s", pattern, compare, label, procedure);
          if (count != 4) begin
            $fatal(1, "PATTERNS SIM FAIL: stream line %0d not read: %s", number, line);
          end
          cycle_in_call = 0;
          shifting      = 1'b0;
          if (label != last_label && label.substr(0, 7) == "pattern_") begin
            patterns++;
          end
          last_label = label;
        end
        "T": begin
          shifting = 1'b1;
          shift    = 0;
        end
        "V": begin
          if (!codes_read(line, 2, INPUTS, 1'b0) || line[2 + INPUTS] != " "
              || !codes_read(line, 3 + INPUTS, OUTPUTS, 1'b1)) begin
            $fatal(1, "PATTERNS SIM FAIL: stream line %0d not read: %s", number, line);
          end
          run_cycle();
        end
        "s": begin
          if (!scan_codes_read(line)) begin
            $fatal(1, "PATTERNS SIM FAIL: stream line %0d not read: %s", number, line);
          end
          run_cycle();
        end
        "F": begin
          count = $sscanf(line, "F %d", fault_select);
          if (count != 1) begin
            $fatal(1, "PATTERNS SIM FAIL: stream line %0d not read: %s", number, line);
          end
          fault_text         = line.substr(2 + $sformatf("%0d", fault_select).len() + 1, line.len() - 2);
          fault_live         = fault_select;
          section_known      = 0;
          section_mismatches = 0;
          section_strobes    = 0;
          first_mismatch     = "";
        end
        "O": fault_live = 0;
        "N": fault_live = fault_select;
        "H": $display("%s", line.substr(2, line.len() - 2));
        "E": close_section();
        "Z": ended = 1'b1;
        default: $fatal(1, "PATTERNS SIM FAIL: stream line %0d not read: %s", number, line);
      endcase
    end
    $fclose(file);
    if (!ended) begin
      $fatal(1, "PATTERNS SIM FAIL: stream %s ends before its last line", STREAM);
    end

    if (faults_run > 0 || controls_run > 0) begin
      $display("%0d fault runs seen on their pattern of %0d, %0d of %0d control runs clean, %0d cycles",
               faults_seen, faults_run, controls_clean, controls_run, cycles);
      if (section_failures > 0 || faults_run == 0) begin
        $error("PATTERNS FAULTS FAIL: %0d fault runs not seen, %0d control runs with a mismatch",
               faults_run - faults_seen, controls_run - controls_clean);
      end else begin
        $display("PATTERNS FAULTS PASS: %0d of %0d fault runs mismatched on their detecting pattern, %0d control runs clean",
                 faults_seen, faults_run, controls_clean);
      end
      $finish;
    end

    $display("four-state: patterns 0 to %0d, %0d unmasked strobes, %0d of them unknown (X or Z)", FOUR_STATE_LAST,
             early_strobes, early_unknowns);
    $display("four-state: all patterns, %0d unmasked strobes, %0d of them unknown (X or Z)", strobes, unknowns);
    if (mismatches > 0 || strobes == 0 || patterns <= FOUR_STATE_LAST) begin
      $error("PATTERNS SIM FAIL: %0d patterns applied, %0d cycles, %0d bits compared, %0d mismatches, %0d unknown",
             patterns, cycles, strobes, mismatches, unknowns);
    end else begin
      $display("PATTERNS SIM PASS: %0d patterns applied, %0d cycles, %0d bits compared, 0 mismatches, 0 unknown",
               patterns, cycles, strobes);
    end
    $finish;
  end

endmodule
