// Shared counts and core types
package pga_pkg;

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int LINES = 28;
  localparam int WORDS = 64;

  typedef logic [127:0] word_t;
  typedef logic [31:0] sample_t;

  typedef enum logic [1:0] {
    KIND_FORWARD,
    KIND_INVERSE,
    KIND_CORRECT,
    KIND_CONJUGATE
  } kind_t;

  // Operation record, issued by the sequencer with the bank read addresses.
  // The words are those written back, and they also give the twiddles. The
  // gather fields name the banks that deliver the low and high input words.
  typedef struct packed {
    logic       valid;
    logic       active;
    kind_t      kind;
    logic [2:0] distance;
    logic       shifted;
    logic       new_set;
    logic [2:0] gather_lo;
    logic [2:0] gather_hi;
    logic [4:0] line;
    logic [5:0] word_lo;
    logic [5:0] word_hi;
    logic [1:0] position;
    logic [1:0] rotation;
    logic [3:0] mask_lo;
    logic [3:0] mask_hi;
    logic       observe;
    logic       slot;
    logic       obs_start;
    logic       obs_end;
    logic [4:0] peak_line;
  } op_t;

  // Sample pairing of a transform operation
  typedef enum logic [1:0] {
    PAIRING_WORDS,
    PAIRING_HALVES,
    PAIRING_NEIGHBOURS
  } pairing_t;

  // Part of the record that follows the operation through the lanes
  typedef struct packed {
    logic       valid;
    kind_t      kind;
    pairing_t   pairing;
    logic [4:0] line;
    logic [5:0] word_lo;
    logic [5:0] word_hi;
    logic       observe;
    logic       slot;
    logic       obs_start;
    logic       obs_end;
    logic [4:0] peak_line;
    logic [4:0] age;
  } tail_t;

  function automatic logic [4:0] age_step(logic [4:0] age);
    return (age == 5'd31) ? age : age + 5'd1;
  endfunction

endpackage
