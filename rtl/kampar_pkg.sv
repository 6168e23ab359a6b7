package kampar_pkg;

  // window geometry
  localparam int WindowSize = 128;
  localparam int PixelBits = 16;
  localparam int WordBits = 64;
  localparam int LanesPerWord = 4;
  localparam int WordsPerRow = WindowSize / LanesPerWord;
  localparam int AddrBits = 12;
  localparam int EdgeBeats = 2048;
  localparam int DistBeats = 4096;

  // buffer and stack macros
  localparam int Banks = 4;
  localparam int BufferMacros = 8;
  localparam int BufferAddrBits = 9;
  localparam int StackAddrBits = 8;
  localparam int StackBits = 32;

  // sizing, fixed after first synthesis
  localparam int FifoDepth = 8;
  localparam int SkidEntries = 3;

  // scan chains
  localparam int EngineScanChains = 4;
  localparam int TopScanChains = 4;
  localparam int ScanChains = 4 * EngineScanChains + TopScanChains;

  // bist
  localparam int BistReadLatency = 5;

  // sequencer phases, as read in STATUS.PHASE
  typedef enum logic [2:0] {
    PhaseIdle = 3'd0,
    PhaseLoad = 3'd1,
    PhaseColumn = 3'd2,
    PhaseRow = 3'd3,
    PhaseDrain = 3'd4
  } phase_t;

endpackage
