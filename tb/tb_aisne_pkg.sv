package tb_aisne_pkg;

  localparam int CLIENTS = 5;
  localparam int SAF = 0;
  localparam int DISP = 1;
  localparam int CAM = 2;
  localparam int ADAS = 3;
  localparam int CPU = 4;

  // malformed atom kinds
  localparam int ATOM_GOOD = 0;
  localparam int ATOM_EARLY_LAST = 1;
  localparam int ATOM_MISSING_LAST = 2;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_COMMIT = 12'h004;
  localparam logic [11:0] REG_REFRESH = 12'h008;
  localparam logic [11:0] REG_INIT_WAIT = 12'h00C;
  localparam logic [11:0] REG_CLIENT0 = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h040;
  localparam logic [11:0] REG_ERROR = 12'h044;
  localparam logic [11:0] REG_BIST_FAIL = 12'h048;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_INIT = 32'h2;
  localparam logic [31:0] CTRL_BIST = 32'h4;
  localparam logic [31:0] CTRL_CLEAR = 32'h8;

  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_REFUSED = 3;
  localparam int STATUS_COMMIT_PENDING = 4;

  // reference values of the register bank
  localparam int REFRESH_DEFAULT = 1092;
  localparam int INIT_WAIT_DEFAULT = 28000;
  localparam int SAF_RATE_MAX = 46;

  // settings of the loaded runs and the specification's latency bounds for them, handshake to ACT
  localparam int BENCH_RATE[5] = '{46, 56, 48, 32, 20};
  localparam int BENCH_BURST[5] = '{2, 3, 4, 7, 14};
  localparam int BENCH_LATENCY[5] = '{55, 113, 245, 587, 2041};

  // safety read turnaround, pattern start to pattern start, idle and loaded with a refresh
  localparam int SAF_TURNAROUND_IDLE = 35;
  localparam int SAF_TURNAROUND_LOADED = 85;

  // shortest reset, either port
  localparam real RESET_MIN_NS = 65.0;

  // one accepted request of a client, in its own order
  typedef struct {
    bit write;
    logic [19:0] addr;
    int kind;
    int atom;
    longint accept_edge;
    longint data_edge;
    int pattern;
    longint start_edge;
    bit delivered;
    longint delivered_edge;
    logic [1023:0] data;
    logic [127:0] strb;
  } request_t;

  // one READ or WRITE pattern seen on the DFI
  typedef struct {
    bit write;
    logic [19:0] addr;
    longint start;
    logic [1023:0] data;
    logic [127:0] mask;
    int client;
    int candidates;
    bit consumed;
  } pattern_t;

  function automatic string client_name(int c);
    case (c)
      SAF: return "saf";
      DISP: return "disp";
      CAM: return "cam";
      ADAS: return "adas";
      CPU: return "cpu";
      default: return "none";
    endcase
  endfunction

endpackage
