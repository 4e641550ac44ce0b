-- Report hand-off, cycle level

const
  REPORT_WORDS: 2;
  SLOTS: 2;
  FRAMES: 2;
  DEPTH: 2;
  REPORTS: 3;
  SYNC_STAGES: 3;

  -- Shortened frame, same read latency and end of frame as the MAC
  READ_LATENCY: 2;
  HEADER_END: 2;
  PAYLOAD_END: HEADER_END + REPORT_WORDS;
  FCS_END: PAYLOAD_END + 1;
  GAP_END: FCS_END + 2;
  PIN_DELAY: 3;

type
  ReportId: 0..REPORTS-1;
  ReportCount: 0..REPORTS;
  WordIndex: 0..REPORT_WORDS-1;
  SlotPointer: 0..2*SLOTS-1;
  FramePointer: 0..2*FRAMES-1;
  FifoPointer: 0..2*DEPTH-1;
  SyncCount: 0..SYNC_STAGES;
  MacIndex: 0..GAP_END;
  PinCount: 0..PIN_DELAY;

  Word: record
    report: ReportId;
    index: WordIndex;
  end;

  Dsp: record
    -- Report sender
    memory: array [0..SLOTS-1] of ReportId;
    write_slot: SlotPointer;
    send_slot: SlotPointer;
    ack_slot: SlotPointer;
    send_word: WordIndex;
    read_pending: boolean;
    read_data: Word;
    link_valid: boolean;
    link_data: Word;

    -- FIFO write side
    write_pointer: FifoPointer;
    read_seen: array [0..2] of FifoPointer;

    -- Acknowledge synchronizer
    toggle_sync: array [0..1] of boolean;
    toggle_seen: boolean;

    -- Reset synchronizers
    host_in_reset: SyncCount;
    side_clear: SyncCount;
  end;

  Host: record
    -- FIFO read side
    read_pointer: FifoPointer;
    write_seen: array [0..2] of FifoPointer;
    read_valid: boolean;
    read_word_out: Word;

    -- Report store
    memory: array [0..FRAMES-1] of array [0..REPORT_WORDS-1] of Word;
    acknowledge: array [0..FRAMES-1] of boolean;
    write_frame: FramePointer;
    read_frame: FramePointer;
    writing: boolean;
    write_word: WordIndex;
    memory_data: Word;
    read_data: Word;
    sent: boolean;
    toggle: boolean;

    -- MAC and output registers
    active: boolean;
    start: boolean;
    index: MacIndex;
    frame_done: boolean;
    pin_delay: PinCount;

    -- Reset synchronizers
    dsp_in_reset: SyncCount;
    side_clear: SyncCount;
  end;

var
  dsp: Dsp;
  host: Host;
  fifo: array [0..DEPTH-1] of Word;

  rst_dsp: boolean;
  rst_host: boolean;
  resets_stopped: boolean;

  -- Edge order, host clock 1 to 2 times the DSP clock
  host_edges: 0..2;
  dsp_edges: 0..1;

  -- Observer state
  next_report: ReportCount;
  tx_report: ReportId;
  tx_whole: boolean;
  pin_report: ReportId;
  pin_whole: boolean;
  delivered: array [ReportId] of boolean;
  excused: array [ReportId] of boolean;
  resend_allowed: array [ReportId] of boolean;
  orphan_partial: boolean;

-- Gray code of a 2-bit pointer
function gray(value: FifoPointer): FifoPointer;
begin
  switch value
    case 0: return 0;
    case 1: return 1;
    case 2: return 3;
    else return 2;
  endswitch;
end;

-- Queries

function held_by_sender(r: ReportId): boolean;
var p: SlotPointer;
begin
  p := dsp.ack_slot;
  while p != dsp.write_slot do
    if dsp.memory[p % SLOTS] = r then return true; endif;
    p := (p + 1) % (2*SLOTS);
  endwhile;
  return false;
end;

function in_store(r: ReportId): boolean;
var p: FramePointer;
begin
  p := host.read_frame;
  while p != host.write_frame do
    if host.memory[p % FRAMES][0].report = r then return true; endif;
    p := (p + 1) % (2*FRAMES);
  endwhile;
  return false;
end;

function on_pins(r: ReportId): boolean;
begin
  return host.pin_delay > 0 & pin_report = r;
end;

function drained(): boolean;
begin
  return next_report = REPORTS & dsp.write_slot = dsp.ack_slot
         & host.read_frame = host.write_frame & !host.active & host.pin_delay = 0
         & !rst_dsp & !rst_host;
end;

-- Asynchronous clears

procedure clear_fifo();
begin
  for i := 0 to DEPTH-1 do undefine fifo[i]; endfor;
end;

procedure clear_write_side();
begin
  dsp.write_pointer := 0;
  dsp.read_seen[0] := 0;
  dsp.read_seen[1] := 0;
  dsp.read_seen[2] := 0;
  dsp.toggle_sync[0] := false;
  dsp.toggle_sync[1] := false;
  dsp.toggle_seen := false;
end;

procedure clear_read_side();
begin
  host.read_pointer := 0;
  host.write_seen[0] := 0;
  host.write_seen[1] := 0;
  host.write_seen[2] := 0;
  host.read_valid := false;
  undefine host.read_word_out;
  host.toggle := false;
end;

procedure clear_sender();
begin
  for i := 0 to SLOTS-1 do undefine dsp.memory[i]; endfor;
  dsp.write_slot := 0;
  dsp.send_slot := 0;
  dsp.ack_slot := 0;
  dsp.send_word := 0;
  dsp.read_pending := false;
  undefine dsp.read_data;
  dsp.link_valid := false;
  undefine dsp.link_data;
end;

procedure clear_store_and_mac();
begin
  for i := 0 to FRAMES-1 do
    undefine host.memory[i];
    host.acknowledge[i] := false;
  endfor;
  host.write_frame := 0;
  host.read_frame := 0;
  host.writing := false;
  host.write_word := 0;
  undefine host.memory_data;
  undefine host.read_data;
  host.sent := false;
  host.active := false;
  host.start := false;
  host.index := 0;
  host.frame_done := false;
  host.pin_delay := 0;
  undefine tx_report;
  undefine tx_whole;
  undefine pin_report;
  undefine pin_whole;
  orphan_partial := false;
end;

-- Frame leaves the pins
procedure frame_left();
begin
  assert pin_whole "fragment on the wire";
  if delivered[pin_report] then
    assert resend_allowed[pin_report] "duplicate without a host reset";
    cover "duplicate after a host reset" true;
  else
    for q: ReportId do
      if q < pin_report then
        assert delivered[q] | excused[q] "report overtaken on the wire";
      elsif q > pin_report then
        assert !delivered[q] "report out of order on the wire";
      endif;
    endfor;
  endif;
  delivered[pin_report] := true;
  undefine pin_report;
  undefine pin_whole;
end;

-- DSP clock edge
ruleset offer: boolean do
rule "DSP edge"
  dsp_edges < 1
==>
var
  old: Dsp;
  host_seen: boolean;
  cleared: boolean;
  full: boolean;
  link_ready: boolean;
  write: boolean;
  host_sent: boolean;
  issue: boolean;
  held: SlotPointer;
  r: ReportId;
begin
  old := dsp;
  host_seen := old.host_in_reset > 0;
  cleared := old.side_clear > 0;

  -- Step the reset synchronizers
  if !rst_host & old.host_in_reset > 0 then dsp.host_in_reset := old.host_in_reset - 1; endif;
  if !rst_host & !rst_dsp & old.side_clear > 0 then dsp.side_clear := old.side_clear - 1; endif;

  -- FIFO write side
  full := gray(old.write_pointer) = 3 - old.read_seen[2];
  link_ready := !full & !cleared;
  write := old.link_valid & link_ready;
  if cleared then
    clear_write_side();
  else
    if write then
      assert isundefined(fifo[old.write_pointer % DEPTH].report) "FIFO overwrites an unread word";
      fifo[old.write_pointer % DEPTH] := old.link_data;
      dsp.write_pointer := (old.write_pointer + 1) % (2*DEPTH);
    endif;
    dsp.read_seen[0] := gray(host.read_pointer);
    dsp.read_seen[1] := old.read_seen[0];
    dsp.read_seen[2] := old.read_seen[1];

    dsp.toggle_sync[0] := host.toggle;
    dsp.toggle_sync[1] := old.toggle_sync[0];
    dsp.toggle_seen := old.toggle_sync[1];
  endif;
  host_sent := old.toggle_sync[1] != old.toggle_seen;

  -- Sender, held in reset by rst_dsp
  if !rst_dsp then
    -- Accept a whole report
    held := (old.write_slot + 2*SLOTS - old.ack_slot) % (2*SLOTS);
    if offer & held != SLOTS & next_report < REPORTS then
      dsp.memory[old.write_slot % SLOTS] := next_report;
      dsp.write_slot := (old.write_slot + 1) % (2*SLOTS);
      next_report := next_report + 1;
    endif;

    issue := !host_seen & old.send_slot != old.write_slot & !old.read_pending
             & (!old.link_valid | link_ready);
    if issue then
      assert !isundefined(old.memory[old.send_slot % SLOTS]) "sender reads a free slot";
      dsp.read_data.report := old.memory[old.send_slot % SLOTS];
      dsp.read_data.index := old.send_word;
    endif;

    if host_seen then
      -- Rewind to the oldest report not acknowledged
      dsp.send_slot := old.ack_slot;
      dsp.send_word := 0;
      dsp.read_pending := false;
      undefine dsp.read_data;
      dsp.link_valid := false;
      undefine dsp.link_data;
    else
      if host_sent then
        if old.ack_slot = old.write_slot then
          error "acknowledge with no report held";
        endif;
        if old.ack_slot = old.send_slot then
          error "acknowledge of a report not yet sent";
        endif;
        r := old.memory[old.ack_slot % SLOTS];
        assert delivered[r] "report freed before its frame left the pins";
        undefine dsp.memory[old.ack_slot % SLOTS];
        dsp.ack_slot := (old.ack_slot + 1) % (2*SLOTS);
      endif;

      if old.link_valid & link_ready then
        dsp.link_valid := false;
        undefine dsp.link_data;
      endif;

      if issue then
        dsp.read_pending := true;
        if old.send_word = REPORT_WORDS-1 then
          dsp.send_word := 0;
          dsp.send_slot := (old.send_slot + 1) % (2*SLOTS);
        else
          dsp.send_word := old.send_word + 1;
        endif;
      endif;

      if old.read_pending then
        dsp.read_pending := false;
        dsp.link_valid := true;
        dsp.link_data := old.read_data;
        undefine dsp.read_data;
      endif;
    endif;
  endif;

  dsp_edges := dsp_edges + 1;
  host_edges := 0;
end;
endruleset;

-- Host clock edge
rule "host edge"
  host_edges < 2
==>
var
  old: Host;
  dsp_seen: boolean;
  cleared: boolean;
  empty: boolean;
  in_ready: boolean;
  fetch: boolean;
  accept: boolean;
  first: boolean;
  last: boolean;
  last_word: boolean;
  commit: boolean;
  frame_ready: boolean;
  read_word: WordIndex;
  w: Word;
  k: 0..REPORT_WORDS;
begin
  old := host;
  dsp_seen := old.dsp_in_reset > 0;
  cleared := old.side_clear > 0;

  -- Step the reset synchronizers
  if !rst_dsp & old.dsp_in_reset > 0 then host.dsp_in_reset := old.dsp_in_reset - 1; endif;
  if !rst_host & !rst_dsp & old.side_clear > 0 then host.side_clear := old.side_clear - 1; endif;

  in_ready := !rst_host & (old.write_frame + 2*FRAMES - old.read_frame) % (2*FRAMES) != FRAMES;
  frame_ready := old.read_frame != old.write_frame;

  -- FIFO read side with its output register
  if cleared then
    clear_read_side();
  else
    empty := gray(old.read_pointer) = old.write_seen[2];
    fetch := !empty & (!old.read_valid | in_ready);
    if fetch then
      assert !isundefined(fifo[old.read_pointer % DEPTH].report) "FIFO reads an unwritten word";
      host.read_word_out := fifo[old.read_pointer % DEPTH];
      undefine fifo[old.read_pointer % DEPTH];
      host.read_pointer := (old.read_pointer + 1) % (2*DEPTH);
      host.read_valid := true;
    elsif in_ready then
      host.read_valid := false;
      undefine host.read_word_out;
    endif;
    host.write_seen[0] := gray(dsp.write_pointer);
    host.write_seen[1] := old.write_seen[0];
    host.write_seen[2] := old.write_seen[1];

    if old.sent then host.toggle := !old.toggle; endif;
  endif;

  -- Store, MAC and pins, held in reset by rst_host
  if !rst_host then
    accept := old.read_valid & in_ready;
    if accept then
      w := old.read_word_out;
      first := w.index = 0;
      last := w.index = REPORT_WORDS-1;
      last_word := old.write_word = REPORT_WORDS-1;
      commit := !first & old.writing & last & last_word;

      if first then
        -- A partial frame is cut only when a DSP reset emptied the FIFO behind it.
        if old.writing then
          assert orphan_partial "first word cuts a frame without a reset";
          cover "partial frame cut by a first word" true;
        endif;
        orphan_partial := false;
        undefine host.memory[old.write_frame % FRAMES];
        host.memory[old.write_frame % FRAMES][0] := w;
        host.writing := true;
        host.write_word := 1;
      elsif !old.writing then
        error "word without a first word";
      elsif commit | (!last & !last_word) then
        host.memory[old.write_frame % FRAMES][old.write_word] := w;
        if commit then
          host.writing := false;
          host.write_word := 0;
          host.write_frame := (old.write_frame + 1) % (2*FRAMES);
        else
          host.write_word := old.write_word + 1;
        endif;
      else
        error "report of the wrong length in the crossing";
      endif;
    else
      commit := false;
    endif;

    -- Acknowledge table
    if dsp_seen then
      for i := 0 to FRAMES-1 do host.acknowledge[i] := false; endfor;
    elsif commit then
      host.acknowledge[old.write_frame % FRAMES] := true;
    endif;

    -- Two-cycle read of the frame in front
    if old.index + READ_LATENCY < HEADER_END then
      read_word := 0;
    else
      read_word := (old.index + READ_LATENCY - HEADER_END) % REPORT_WORDS;
    endif;
    if isundefined(old.memory[old.read_frame % FRAMES][read_word].report) then
      undefine host.memory_data;
    else
      host.memory_data := old.memory[old.read_frame % FRAMES][read_word];
    endif;
    host.read_data := old.memory_data;

    -- Release the frame once the MAC is done
    host.sent := false;
    if old.frame_done then
      assert frame_ready "frame done with no frame";
      undefine host.memory[old.read_frame % FRAMES];
      host.read_frame := (old.read_frame + 1) % (2*FRAMES);
      host.sent := old.acknowledge[old.read_frame % FRAMES] & !dsp_seen;
      cover "frame of an earlier DSP run sent" !old.acknowledge[old.read_frame % FRAMES];
    endif;

    -- MAC, one cycle from the ready to the registered start
    host.frame_done := false;
    host.start := false;
    if !old.active then
      if old.start then
        assert frame_ready "MAC starts with no frame";
        host.active := true;
        host.index := 0;
      elsif frame_ready then
        host.start := true;
      endif;
    else
      host.index := old.index + 1;
      if old.index >= HEADER_END & old.index < PAYLOAD_END then
        assert !isundefined(old.read_data.report) "MAC sends a word it did not read";
        k := old.index - HEADER_END;
        if k = 0 then
          tx_report := old.read_data.report;
          tx_whole := old.read_data.index = 0;
        else
          tx_whole := tx_whole & old.read_data.report = tx_report & old.read_data.index = k;
        endif;
      endif;
      if old.index = FCS_END-1 then
        host.frame_done := true;
        pin_report := tx_report;
        pin_whole := tx_whole;
        undefine tx_report;
        undefine tx_whole;
        host.pin_delay := PIN_DELAY;
      endif;
      if old.index = GAP_END-1 then host.active := false; endif;
    endif;

    -- TX_CTL falls PIN_DELAY edges after the last FCS byte is chosen
    if old.pin_delay > 0 then
      host.pin_delay := old.pin_delay - 1;
      if old.pin_delay = 1 then frame_left(); endif;
    endif;
  endif;

  host_edges := host_edges + 1;
  dsp_edges := 0;
end;

-- DSP reset, asserted at once and released by the synchronizers
rule "assert DSP reset"
  !resets_stopped & !rst_dsp
==>
begin
  for i := 0 to SLOTS-1 do
    if !isundefined(dsp.memory[i]) then
      if !delivered[dsp.memory[i]] & !in_store(dsp.memory[i]) & !on_pins(dsp.memory[i]) then
        excused[dsp.memory[i]] := true;
      endif;
    endif;
  endfor;
  if host.writing then orphan_partial := true; endif;

  rst_dsp := true;
  clear_sender();
  dsp.side_clear := SYNC_STAGES;
  host.dsp_in_reset := SYNC_STAGES;
  host.side_clear := SYNC_STAGES;
  clear_write_side();
  clear_read_side();
  clear_fifo();
end;

rule "release DSP reset"
  rst_dsp
==>
begin
  rst_dsp := false;
end;

-- Host reset
rule "assert host reset"
  !resets_stopped & !rst_host
==>
var p: FramePointer;
begin
  -- A frame kept across a DSP reset has no copy left in the sender.
  p := host.read_frame;
  while p != host.write_frame do
    if !delivered[host.memory[p % FRAMES][0].report]
       & !held_by_sender(host.memory[p % FRAMES][0].report) then
      cover "crossed report lost to a DSP and a host reset" true;
      excused[host.memory[p % FRAMES][0].report] := true;
    endif;
    p := (p + 1) % (2*FRAMES);
  endwhile;
  if host.pin_delay > 0 then
    if !delivered[pin_report] & !held_by_sender(pin_report) then
      excused[pin_report] := true;
    endif;
  endif;
  for r: ReportId do
    if delivered[r] then resend_allowed[r] := true; endif;
  endfor;

  rst_host := true;
  clear_store_and_mac();
  dsp.host_in_reset := SYNC_STAGES;
  dsp.side_clear := SYNC_STAGES;
  host.side_clear := SYNC_STAGES;
  clear_write_side();
  clear_read_side();
  clear_fifo();
end;

rule "release host reset"
  rst_host
==>
begin
  rst_host := false;
end;

-- Progress without further resets
rule "stop resets"
  !resets_stopped
==>
begin
  resets_stopped := true;
end;

startstate "power-up"
begin
  undefine dsp;
  undefine host;
  rst_dsp := false;
  rst_host := false;
  clear_sender();
  clear_write_side();
  dsp.host_in_reset := 0;
  dsp.side_clear := 0;
  clear_store_and_mac();
  clear_read_side();
  host.dsp_in_reset := 0;
  host.side_clear := 0;
  clear_fifo();
  resets_stopped := false;
  host_edges := 0;
  dsp_edges := 0;
  next_report := 0;
  for r: ReportId do
    delivered[r] := false;
    excused[r] := false;
    resend_allowed[r] := false;
  endfor;
end;

invariant "report lost"
  forall r: ReportId do
    r < next_report -> (delivered[r] | excused[r] | held_by_sender(r) | in_store(r) | on_pins(r))
  endforall;

liveness "every report leaves once resets stop"
  resets_stopped & drained();
