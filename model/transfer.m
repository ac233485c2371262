-- Transfer protocol model

const
  ROWS: 4;
  FIFO_DEPTH: 4;
  -- Layer numbers run modulo 3, because buffers alternate and a stale row two layers back must not match.
  LAYERS: 3;
  MAX_OUTSTANDING: 3 * ROWS + FIFO_DEPTH;

type
  Row: 0..ROWS-1;
  RowCount: 0..ROWS;
  BufferIndex: 0..1;
  Layer: 0..LAYERS-1;
  FifoCount: 0..FIFO_DEPTH;
  FifoIndex: 0..FIFO_DEPTH-1;
  Outstanding: 0..MAX_OUTSTANDING;
  HsuMode: enum { SENDING, STRAY, WAITING };
  Ownership: enum { FREE, FILLING, FULL };

  -- The layer number stands for the quad's tags, and a layer's tile number equals its layer number.
  Quad: record
    layer: Layer;
    row: Row;
    tile: Layer;
    pass_end: boolean;
  end;

  TagBuffer: record
    state: Ownership;
    written: RowCount;
    owner: Layer;
    tile: Layer;
    pass_end: boolean;
    rows: array [Row] of Layer;
  end;

var
  -- hidden-surface unit
  hsu_mode: HsuMode;
  hsu_layer: Layer;
  hsu_beat: Row;

  -- writer and input register
  writer_expecting: boolean;
  writer_row: Row;
  writer_buffer: BufferIndex;
  ir_valid: boolean;
  ir_buffer: BufferIndex;
  ir_row: Row;
  ir_layer: Layer;

  buffers: array [BufferIndex] of TagBuffer;

  -- read sequencer, read in flight and read register
  scan_buffer: BufferIndex;
  scan_row: Row;
  read_valid: boolean;
  read_quad: Quad;
  s1_valid: boolean;
  s1: Quad;

  -- quad FIFO and the splitter's pop, decided one cycle ahead
  fifo_count: FifoCount;
  fifo: array [FifoIndex] of Quad;
  s3_pop: boolean;

  -- bin table side of the pass
  pass_pending: boolean;

  -- checker
  expect_layer: Layer;
  expect_row: Row;
  outstanding: Outstanding;
  layer_pass_end: array [Layer] of boolean;
  reset_armed: boolean;
  single_tag_stream: boolean;

function bit(value: boolean): 0..1;
begin
  if value then
    return 1;
  endif;
  return 0;
end;

function writes(index: BufferIndex): boolean;
begin
  return ir_valid & ir_buffer = index;
end;

function credit(): boolean;
begin
  return fifo_count + bit(s1_valid) + bit(read_valid) < FIFO_DEPTH;
end;

function write_through(): boolean;
begin
  return ir_valid & ir_buffer = scan_buffer & ir_row = scan_row & credit() & !read_valid;
end;

function read_issue(): boolean;
begin
  return buffers[scan_buffer].state != FREE
       & scan_row < buffers[scan_buffer].written
       & !writes(scan_buffer)
       & credit();
end;

function fifo_pop(): boolean;
begin
  return s3_pop & fifo_count > 0;
end;

-- Ready is a register loaded with this function of the next state, so it is written here as a
-- function of the current state that looks one cycle ahead.
function writer_ready(): boolean;
var
  delivers: boolean;
  last_delivery: boolean;
  target: BufferIndex;
  next_written: RowCount;
  next_scan_buffer: BufferIndex;
  next_scan_row: Row;
  next_credit: boolean;
begin
  delivers := write_through() | read_issue();
  last_delivery := delivers & scan_row = ROWS - 1;

  -- check that the beat can be written next cycle
  target := writer_buffer;
  if writer_expecting then
    if !(buffers[target].state = FREE | (last_delivery & scan_buffer = target)) then
      return false;
    endif;
    next_written := 0;
  else
    next_written := buffers[target].written + bit(writes(target));
  endif;

  -- predict the sequencer
  if last_delivery then
    next_scan_buffer := 1 - scan_buffer;
    next_scan_row := 0;
  elsif delivers then
    next_scan_buffer := scan_buffer;
    next_scan_row := scan_row + 1;
  else
    next_scan_buffer := scan_buffer;
    next_scan_row := scan_row;
  endif;
  next_credit := fifo_count + bit(s1_valid) - bit(fifo_pop())
               + bit(read_valid | write_through()) + bit(read_issue()) < FIFO_DEPTH;

  -- Hold the writer while the scanner reads behind it, and also in the cycle after its last catch-up
  -- read, because a read landing in S1 blocks write-through of the next row.
  if next_scan_buffer = target & next_credit
     & (next_scan_row < next_written | (next_scan_row = next_written & read_issue())) then
    return false;
  endif;
  return true;
end;

procedure clear_buffer(index: BufferIndex);
begin
  buffers[index].state := FREE;
  undefine buffers[index].written;
  undefine buffers[index].owner;
  undefine buffers[index].tile;
  undefine buffers[index].pass_end;
  undefine buffers[index].rows;
end;

procedure reset_all(stray_beat: Row);
begin
  -- The HSU is reset with the pipe. It may still send the tail of a cut transfer, which must be discarded.
  if stray_beat = 0 then
    hsu_mode := SENDING;
  else
    hsu_mode := STRAY;
  endif;
  hsu_layer := stray_beat = 0 ? 0 : LAYERS - 1;
  hsu_beat := stray_beat;

  writer_expecting := true;
  undefine writer_row;
  writer_buffer := 0;
  ir_valid := false;
  undefine ir_buffer;
  undefine ir_row;
  undefine ir_layer;
  for index: BufferIndex do
    clear_buffer(index);
  endfor;

  scan_buffer := 0;
  scan_row := 0;
  read_valid := false;
  undefine read_quad;
  s1_valid := false;
  undefine s1;
  fifo_count := 0;
  undefine fifo;
  s3_pop := false;
  pass_pending := false;

  expect_layer := 0;
  expect_row := 0;
  outstanding := 0;
  undefine layer_pass_end;
  single_tag_stream := true;
end;

startstate "reset"
begin
  reset_all(0);
  reset_armed := true;
end;

ruleset
  valid: boolean;
  pass_end: boolean;
  acknowledge: boolean;
  pop_next: boolean
do
rule "cycle"
  (valid -> hsu_mode != WAITING)
  & (pass_end -> (valid & hsu_mode = SENDING & hsu_beat = ROWS - 1))
  & (acknowledge -> pass_pending)
==>
var
  ready: boolean;
  handshake: boolean;
  first: boolean;
  beat_tile: Layer;
  beat_pass_end: boolean;
  through: boolean;
  reading: boolean;
  pop: boolean;
  load: boolean;
  loaded: Quad;
  issued: Quad;
  head: Quad;
  pass_end_popped: boolean;
  index: BufferIndex;
  outstanding_before: Outstanding;
begin
  -- sample the port
  outstanding_before := outstanding;
  ready := writer_ready();
  handshake := valid & ready;
  first := hsu_mode = SENDING & hsu_beat = 0;
  beat_tile := first ? hsu_layer : (hsu_layer + 1) % LAYERS;
  beat_pass_end := (hsu_mode = SENDING & hsu_beat = ROWS - 1) ? pass_end : true;

  -- check throughput while the splitter takes a quad in every cycle
  if single_tag_stream & hsu_mode != WAITING then
    assert ready "ready low in a single-tag stream";
  endif;
  single_tag_stream := single_tag_stream & pop_next;

  -- decide the sequencer
  through := write_through();
  reading := read_issue();
  pop := fifo_pop();
  assert !(reading & writes(scan_buffer)) "read and write of one buffer in one cycle";
  assert !(through & read_valid) "two loads of the read register at one edge";
  assert !(through & reading) "write-through and read in one cycle";

  -- check the catch-up rule
  assert !(writes(scan_buffer) & buffers[scan_buffer].state != FREE
           & scan_row < buffers[scan_buffer].written & credit())
    "writer overtakes a scanner that has credit";
  assert !(ir_valid & ir_buffer = scan_buffer & ir_row = scan_row & read_valid & credit())
    "catch-up read blocks the write-through of the next row";

  -- select the read register input
  load := read_valid | through;
  if read_valid then
    loaded := read_quad;
  elsif through then
    loaded.layer := ir_layer;
    loaded.row := ir_row;
    loaded.tile := buffers[ir_buffer].tile;
    if ir_row = ROWS - 1 then
      loaded.pass_end := buffers[ir_buffer].pass_end;
    else
      undefine loaded.pass_end;
    endif;
  else
    undefine loaded;
  endif;

  -- check the delivered quad
  if load then
    assert loaded.layer = expect_layer & loaded.row = expect_row "quad lost, repeated or out of order";
    assert loaded.tile = expect_layer "quad delivered with a wrong tile";
    if loaded.row = ROWS - 1 then
      assert loaded.pass_end = layer_pass_end[expect_layer] "quad delivered with a wrong pass end";
      undefine layer_pass_end[expect_layer];
      expect_layer := (expect_layer + 1) % LAYERS;
      expect_row := 0;
    else
      expect_row := expect_row + 1;
    endif;
  endif;

  -- Capture tile and pass end with the read address, because the next transfer can take the buffer
  -- and load its flags at the edge of the last read.
  if reading then
    issued.layer := buffers[scan_buffer].rows[scan_row];
    issued.row := scan_row;
    issued.tile := buffers[scan_buffer].tile;
    if scan_row = ROWS - 1 then
      issued.pass_end := buffers[scan_buffer].pass_end;
    else
      undefine issued.pass_end;
    endif;
  else
    undefine issued;
  endif;

  -- write the input register into its buffer
  if ir_valid then
    index := ir_buffer;
    assert buffers[index].state = FILLING & buffers[index].owner = ir_layer
           & buffers[index].written = ir_row
      "write into a buffer that the writer does not own";
    buffers[index].rows[ir_row] := ir_layer;
    buffers[index].written := buffers[index].written + 1;
    if buffers[index].written = ROWS then
      buffers[index].state := FULL;
    endif;
  endif;

  -- advance the sequencer and free a scanned buffer
  if through | reading then
    if scan_row = ROWS - 1 then
      assert buffers[scan_buffer].state = FULL "buffer scanned before it is filled";
      clear_buffer(scan_buffer);
      scan_buffer := 1 - scan_buffer;
      scan_row := 0;
    else
      scan_row := scan_row + 1;
    endif;
  endif;
  read_valid := reading;
  read_quad := issued;

  -- pop and push the FIFO
  pass_end_popped := false;
  if pop then
    head := fifo[0];
    pass_end_popped := head.row = ROWS - 1 & head.pass_end;
    for slot: FifoIndex do
      if slot < FIFO_DEPTH - 1 then
        fifo[slot] := fifo[slot + 1];
      endif;
    endfor;
    undefine fifo[FIFO_DEPTH - 1];
    fifo_count := fifo_count - 1;
    outstanding := outstanding - 1;
  endif;
  if s1_valid then
    assert fifo_count + bit(pop) < FIFO_DEPTH "FIFO overflow";
    fifo[fifo_count] := s1;
    fifo_count := fifo_count + 1;
  endif;
  s1_valid := load;
  s1 := loaded;
  s3_pop := pop_next & fifo_count > 0;

  -- track the pass at the bin table
  assert !(pass_end_popped & pass_pending) "second pass end before the acknowledge";
  pass_pending := (pass_pending & !acknowledge) | pass_end_popped;

  -- accept the beat
  ir_valid := false;
  undefine ir_buffer;
  undefine ir_row;
  undefine ir_layer;
  if handshake then
    if writer_expecting then
      if first then
        index := writer_buffer;
        assert buffers[index].state = FREE "buffer taken before its scan ended";
        buffers[index].state := FILLING;
        buffers[index].written := 0;
        buffers[index].owner := hsu_layer;
        buffers[index].tile := beat_tile;
        ir_valid := true;
        ir_buffer := index;
        ir_row := 0;
        ir_layer := hsu_layer;
        writer_expecting := false;
        writer_row := 1;
      endif;
    else
      index := writer_buffer;
      ir_valid := true;
      ir_buffer := index;
      ir_row := writer_row;
      ir_layer := hsu_layer;
      if writer_row = ROWS - 1 then
        buffers[index].pass_end := beat_pass_end;
        writer_expecting := true;
        writer_buffer := 1 - index;
        undefine writer_row;
      else
        writer_row := writer_row + 1;
      endif;
    endif;
  endif;

  -- advance the HSU
  if handshake then
    if hsu_mode = SENDING then
      outstanding := outstanding + 1;
      if hsu_beat = ROWS - 1 then
        layer_pass_end[hsu_layer] := pass_end;
        if pass_end then
          hsu_mode := WAITING;
          undefine hsu_beat;
        else
          hsu_layer := (hsu_layer + 1) % LAYERS;
          hsu_beat := 0;
        endif;
      else
        hsu_beat := hsu_beat + 1;
      endif;
    else
      if hsu_beat = ROWS - 1 then
        hsu_mode := SENDING;
        hsu_layer := 0;
        hsu_beat := 0;
      else
        hsu_beat := hsu_beat + 1;
      endif;
    endif;
  endif;
  if acknowledge then
    assert hsu_mode = WAITING "pass_ack while the HSU does not wait for one";
    assert outstanding_before = 0 "pass_ack before every quad of the pass was delivered";
    hsu_mode := SENDING;
    hsu_layer := (hsu_layer + 1) % LAYERS;
    hsu_beat := 0;
  endif;
end;
end;

ruleset stray_beat: Row do
rule "gpu reset"
  reset_armed
==>
begin
  reset_all(stray_beat);
end;
end;

rule "last reset"
  reset_armed
==>
begin
  reset_armed := false;
end;

liveness "every accepted quad is delivered and the next layer can start"
  !reset_armed & hsu_mode = SENDING & hsu_beat = 0 & outstanding = 0;
