// ============================================================================
// npd_mbist_fault_pkg.sv
// Memory faults chosen by plusargs
// ============================================================================
package npd_mbist_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK_0,
    FAULT_STUCK_1,
    FAULT_NO_RISE,
    FAULT_NO_FALL,
    FAULT_ALIAS,
    FAULT_COUPLING,
    FAULT_WRITE_B,
    FAULT_READ_DISTURB
  } kind_t;

  // The aggressor is a word for an alias and a read disturb, and a bit of the
  // victim word for a coupling fault
  typedef struct {
    kind_t kind;
    int    address;
    int    bit_index;
    int    aggressor;
  } fault_t;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // +fault=KIND +fault_macro=INSTANCE +fault_address=N +fault_bit=N
  // +fault_aggressor=N. The fault goes into the macro that has INSTANCE as
  // one level of its path, and every other macro is fault-free.
  function automatic fault_t chosen(input string path);
    fault_t fault;
    string  kind;
    string  macro;

    fault.kind      = FAULT_NONE;
    fault.address   = -1;
    fault.bit_index = 0;
    fault.aggressor = -1;

    if (!$value$plusargs("fault=%s", kind) || kind == "none") begin
      return fault;
    end
    if (!$value$plusargs("fault_macro=%s", macro)) begin
      $fatal(1, "fault %s without +fault_macro", kind);
    end
    if (!has_level(path, macro)) begin
      return fault;
    end

    case (kind)
      "stuck0":       fault.kind = FAULT_STUCK_0;
      "stuck1":       fault.kind = FAULT_STUCK_1;
      "no_rise":      fault.kind = FAULT_NO_RISE;
      "no_fall":      fault.kind = FAULT_NO_FALL;
      "alias":        fault.kind = FAULT_ALIAS;
      "coupling":     fault.kind = FAULT_COUPLING;
      "write_b":      fault.kind = FAULT_WRITE_B;
      "read_disturb": fault.kind = FAULT_READ_DISTURB;
      default:        $fatal(1, "unknown fault %s", kind);
    endcase

    if (!$value$plusargs("fault_address=%d", fault.address)) begin
      $fatal(1, "fault %s without +fault_address", kind);
    end
    void'($value$plusargs("fault_bit=%d", fault.bit_index));
    void'($value$plusargs("fault_aggressor=%d", fault.aggressor));
    if ((fault.kind == FAULT_ALIAS || fault.kind == FAULT_READ_DISTURB || fault.kind == FAULT_COUPLING)
        && fault.aggressor < 0) begin
      $fatal(1, "fault %s without +fault_aggressor", kind);
    end

    $display("MBIST FAULT %s in %s word %0d bit %0d aggressor %0d",
             kind, path, fault.address, fault.bit_index, fault.aggressor);
    return fault;
  endfunction

  function automatic bit has_level(input string path, input string name);
    int start;
    start = 0;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path.getc(i) == ".") begin
        if (path.substr(start, i - 1) == name) begin
          return 1'b1;
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Cell faults
  // ==========================================================================
  // Word that a write of word over old leaves at address
  function automatic logic [31:0] stored(input fault_t fault, input int address,
                                         input logic [31:0] old, input logic [31:0] word);
    logic [31:0] result;
    int          victim;
    int          aggressor;
    result    = word;
    victim    = fault.bit_index;
    aggressor = fault.aggressor;
    if (address != fault.address) begin
      return result;
    end

    case (fault.kind)
      FAULT_NO_RISE: begin
        if (!old[victim] && word[victim]) begin
          result[victim] = 1'b0;
        end
      end
      FAULT_NO_FALL: begin
        if (old[victim] && !word[victim]) begin
          result[victim] = 1'b1;
        end
      end
      FAULT_COUPLING: begin
        if (!old[aggressor] && word[aggressor]) begin
          result[victim] = 1'b1;
        end
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  // Word that a read of address returns
  function automatic logic [31:0] read_value(input fault_t fault, input int address,
                                             input logic [31:0] word);
    logic [31:0] result;
    result = word;
    if (address == fault.address && fault.kind == FAULT_STUCK_0) begin
      result[fault.bit_index] = 1'b0;
    end
    if (address == fault.address && fault.kind == FAULT_STUCK_1) begin
      result[fault.bit_index] = 1'b1;
    end
    return result;
  endfunction

  // A write to the aggressor word also writes the victim word
  function automatic bit aliased(input fault_t fault, input int address);
    return fault.kind == FAULT_ALIAS && address == fault.aggressor;
  endfunction

endpackage
