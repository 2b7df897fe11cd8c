-- Store pipeline

const
  BEATS : 8;
  DESCRIPTORS : 4;
  STAGE_DEPTH : 2;
  EGRESS_DEPTH : 6;
  INGRESS_DEPTH : 3;
  DESCRIPTOR_STAGE_DEPTH : 2;
  MAX_LENGTH : 3;
  SEQUENCES : 16;
  STALL_LIMIT : 8;

  -- Rule added by this model, set false to replay its counterexample
  FIX_FREE_COUNT : true;

type
  BeatIndex : 0..BEATS - 1;
  DescriptorIndex : 0..DESCRIPTORS - 1;
  Sequence : 0..SEQUENCES - 1;
  Length : 0..MAX_LENGTH;

  Beat : record
    sequence : Sequence;
    sop : boolean;
    eop : boolean;
  end;

  Staged : record
    index : BeatIndex;
    sequence : Sequence;
  end;

  Descriptor : record
    start : BeatIndex;
    length : Length;
  end;

  StagedDescriptor : record
    slot : DescriptorIndex;
    value : Descriptor;
  end;

  Head : record
    valid : boolean;
    slot : DescriptorIndex;
    start : BeatIndex;
    length : Length;
    linked : boolean;
  end;

  -- issued read or message on its way to the egress
  Flight : record
    valid : boolean;
    message : boolean;
    sequence : Sequence;
    sop : boolean;
    eop : boolean;
    length : Length;
  end;


var
  -- sender on the input port
  sender_remaining : Length;
  sender_sequence : Sequence;
  credit_beats : 0..BEATS;
  credit_descriptors : 0..DESCRIPTORS;
  return_beats : 0..MAX_LENGTH;
  return_descriptors : 0..1;
  in_ready : boolean;

  -- port register and skid buffer
  ingress_count : 0..INGRESS_DEPTH;
  ingress : array [0..INGRESS_DEPTH - 1] of Beat;

  -- classifier
  classified_valid : boolean;
  classified : Beat;
  write_index : BeatIndex;

  -- write staging
  stage_count : 0..STAGE_DEPTH;
  stage : array [0..STAGE_DEPTH - 1] of Staged;

  -- wake buffer, bank is index bit 0
  buffer : array [BeatIndex] of Sequence;
  written_count : 0..BEATS;

  -- descriptor queue
  tail_open : boolean;
  tail : Descriptor;
  tail_slot : DescriptorIndex;
  descriptor_stage_count : 0..DESCRIPTOR_STAGE_DEPTH;
  descriptor_stage : array [0..DESCRIPTOR_STAGE_DEPTH - 1] of StagedDescriptor;
  descriptors : array [DescriptorIndex] of Descriptor;
  descriptors_written : 0..DESCRIPTORS;
  fetch_slot : DescriptorIndex;
  head0 : Head;
  head1 : Head;

  -- read engine
  read_index : BeatIndex;
  read_offset : Length;
  issue : Flight;
  macro_out : Flight;
  read_data : Flight;
  in_flight : 0..EGRESS_DEPTH;
  entered_q : boolean;
  egress_free_q : 0..EGRESS_DEPTH;
  hold_q : boolean;
  message_pending : boolean;

  -- egress FIFO and output port register
  egress_count : 0..EGRESS_DEPTH;
  out_valid : boolean;

  -- checks
  read_sequence : Sequence;
  egress_in_tlp : boolean;
  drain_beats : 0..BEATS;
  stall_cycles : 0..STALL_LIMIT;

-- Index arithmetic

function bank(index : BeatIndex) : 0..1;
begin
  return index % 2;
end;

function next_index(index : BeatIndex) : BeatIndex;
begin
  return (index + 1) % BEATS;
end;

function next_slot(slot : DescriptorIndex) : DescriptorIndex;
begin
  return (slot + 1) % DESCRIPTORS;
end;

procedure clear_head(var head : Head);
begin
  undefine head;
  head.valid := false;
end;

procedure clear_flight(var flight : Flight);
begin
  undefine flight;
  flight.valid := false;
end;

-- Length of a head, taken from the tail register while its TLP is still arriving

function head_length(head : Head) : Length;
begin
  if head.linked then
    return tail.length;
  endif;
  return head.length;
end;

function head_closed(head : Head) : boolean;
begin
  return !head.linked;
end;

-- Renumber every beat from the next one to read

function shift_sequence(sequence : Sequence; offset : Sequence) : Sequence;
begin
  return (sequence + SEQUENCES - offset) % SEQUENCES;
end;

function shift_index(index : BeatIndex; offset : Sequence) : BeatIndex;
begin
  return (index + BEATS - offset % BEATS) % BEATS;
end;

procedure shift_flight(var flight : Flight; offset : Sequence);
begin
  if flight.valid & !flight.message & !isundefined(flight.sequence) then
    flight.sequence := shift_sequence(flight.sequence, offset);
  endif;
end;

procedure shift_head(var head : Head; offset : Sequence);
begin
  if head.valid then
    head.start := shift_index(head.start, offset);
  endif;
end;

procedure rebase();
var offset : Sequence;
    rotated : array [BeatIndex] of Sequence;
begin
  offset := read_sequence;
  for i := 0 to INGRESS_DEPTH - 1 do
    if i < ingress_count then
      ingress[i].sequence := shift_sequence(ingress[i].sequence, offset);
    endif;
  endfor;
  if classified_valid then
    classified.sequence := shift_sequence(classified.sequence, offset);
  endif;
  write_index := shift_index(write_index, offset);
  for i := 0 to STAGE_DEPTH - 1 do
    if i < stage_count then
      stage[i].index := shift_index(stage[i].index, offset);
      stage[i].sequence := shift_sequence(stage[i].sequence, offset);
    endif;
  endfor;
  undefine rotated;
  for i : BeatIndex do
    if !isundefined(buffer[(i + offset) % BEATS]) then
      rotated[i] := shift_sequence(buffer[(i + offset) % BEATS], offset);
    endif;
  endfor;
  buffer := rotated;
  if tail_open then
    tail.start := shift_index(tail.start, offset);
  endif;
  for i := 0 to DESCRIPTOR_STAGE_DEPTH - 1 do
    if i < descriptor_stage_count then
      descriptor_stage[i].value.start := shift_index(descriptor_stage[i].value.start, offset);
    endif;
  endfor;
  for d : DescriptorIndex do
    if !isundefined(descriptors[d].start) then
      descriptors[d].start := shift_index(descriptors[d].start, offset);
    endif;
  endfor;
  shift_head(head0, offset);
  shift_head(head1, offset);
  read_index := shift_index(read_index, offset);
  shift_flight(issue, offset);
  shift_flight(macro_out, offset);
  shift_flight(read_data, offset);
  sender_sequence := shift_sequence(sender_sequence, offset);
  read_sequence := 0;
end;

-- Nothing between the port register and the output port register

function path_empty() : boolean;
begin
  return ingress_count = 0 & !classified_valid & stage_count = 0 & written_count = 0 & !tail_open &
         !issue.valid & !macro_out.valid & !read_data.valid & egress_count = 0 & !out_valid & !message_pending;
end;

startstate "reset"
begin
  sender_remaining := 0;
  sender_sequence := 0;
  credit_beats := BEATS;
  credit_descriptors := DESCRIPTORS;
  return_beats := 0;
  return_descriptors := 0;
  in_ready := true;

  ingress_count := 0;
  undefine ingress;
  classified_valid := false;
  undefine classified;
  write_index := 0;

  stage_count := 0;
  undefine stage;
  undefine buffer;
  written_count := 0;

  tail_open := false;
  undefine tail;
  tail_slot := 0;
  descriptor_stage_count := 0;
  undefine descriptor_stage;
  undefine descriptors;
  descriptors_written := 0;
  fetch_slot := 0;
  clear_head(head0);
  clear_head(head1);

  read_index := 0;
  read_offset := 0;
  clear_flight(issue);
  clear_flight(macro_out);
  clear_flight(read_data);
  in_flight := 0;
  entered_q := false;
  egress_free_q := EGRESS_DEPTH;
  hold_q := false;
  message_pending := false;

  egress_count := 0;
  out_valid := false;

  read_sequence := 0;
  egress_in_tlp := false;
  drain_beats := 0;
  stall_cycles := 0;
end;

-- One core_clk edge

ruleset send : boolean; length : 1..MAX_LENGTH; out_ready : boolean; hold : boolean; message : boolean do
rule "core cycle"
  (send -> in_ready) &
  (send & sender_remaining = 0 -> (credit_beats >= length & credit_descriptors >= 1)) &
  ((!send | sender_remaining > 0) -> length = 1) &
  (message -> !message_pending) &
  ((hold & !hold_q) -> path_empty())
==>
var read_bank : 0..2;
    new_return_beats : 0..MAX_LENGTH;
    new_return_descriptors : 0..1;
    descriptor_read_bank : 0..2;
    written_now : 0..STAGE_DEPTH;
    flight : Flight;
    popped : boolean;
    issued : boolean;
    inserted : boolean;
    entered : boolean;
    start_tlp : boolean;
    length0 : Length;
    drain_ready : boolean;
    quiet : boolean;
    beat : Beat;
begin
  new_return_beats := 0;
  new_return_descriptors := 0;
  popped := false;
  entered := false;
  issued := false;
  inserted := false;

  -- Send from the output port register
  if out_valid & out_ready then
    out_valid := false;
    popped := true;
  endif;

  -- Count cycles in which the output could move and nothing leaves
  if out_ready & !popped & ((message_pending & (read_offset = 0 | sender_remaining = 0)) | in_flight > 0 | egress_count > 0 | out_valid |
     ((!hold_q | read_offset > 0) & (written_count > 1 | (written_count = 1 & sender_remaining = 0 &
       ingress_count = 0 & !classified_valid & stage_count = 0)))) then
    assert stall_cycles < STALL_LIMIT "no progress with the output ready";
    stall_cycles := stall_cycles + 1;
  else
    stall_cycles := 0;
  endif;

  -- Load the output port register from the FIFO
  if !out_valid & egress_count > 0 then
    out_valid := true;
    egress_count := egress_count - 1;
  endif;

  -- Move the read data register into the egress, which keeps order
  if read_data.valid then
    if read_data.message then
      assert !egress_in_tlp "message inside a TLP";
    else
      assert read_data.sop = !egress_in_tlp "sop does not start a TLP";
      egress_in_tlp := !read_data.eop;
    endif;
    if !out_valid then
      out_valid := true;
    else
      assert egress_count < EGRESS_DEPTH "egress FIFO overflow";
      egress_count := egress_count + 1;
    endif;
    entered := true;
  endif;

  -- Count a beat in flight until the registered free count includes it
  if FIX_FREE_COUNT then
    if entered_q then
      in_flight := in_flight - 1;
    endif;
  elsif entered then
    in_flight := in_flight - 1;
  endif;
  entered_q := entered;
  read_data := macro_out;

  -- Read the wake buffer for the issued beat
  read_bank := 2;
  macro_out := issue;
  if issue.valid & !issue.message then
    read_bank := bank(issue.sequence % BEATS);
    assert !isundefined(buffer[issue.sequence % BEATS]) "read of a beat never written";
    assert buffer[issue.sequence % BEATS] = issue.sequence "beat read is not the one written";
    undefine buffer[issue.sequence % BEATS];
    undefine macro_out.sequence;
    undefine macro_out.length;
    if issue.eop then
      new_return_beats := issue.length;
      new_return_descriptors := 1;
    endif;
  endif;
  clear_flight(issue);

  -- Write staging in order, the read wins its bank
  written_now := 0;
  for i := 0 to STAGE_DEPTH - 1 do
    if written_now = i & stage_count > 0 then
      if bank(stage[0].index) != read_bank then
        assert isundefined(buffer[stage[0].index]) "beat overwritten before it was read";
        buffer[stage[0].index] := stage[0].sequence;
        for j := 0 to STAGE_DEPTH - 2 do
          stage[j] := stage[j + 1];
        endfor;
        undefine stage[STAGE_DEPTH - 1];
        stage_count := stage_count - 1;
        written_count := written_count + 1;
        written_now := written_now + 1;
      endif;
    endif;
  endfor;

  -- Issue a message at a TLP boundary, or the next beat
  length0 := 0;
  if head0.valid then
    length0 := head_length(head0);
  endif;
  if egress_free_q > in_flight then
    if message_pending & read_offset = 0 then
      issue.valid := true;
      issue.message := true;
      message_pending := false;
      inserted := true;
      in_flight := in_flight + 1;
    elsif head0.valid & written_count > 0 & (read_offset > 0 | !hold_q) &
          (read_offset < length0) & (read_offset + 1 < length0 | head_closed(head0)) then
      assert head0.start = (read_index + BEATS - read_offset) % BEATS "descriptor does not match the read address";
      issue.valid := true;
      issue.message := false;
      assert read_index = read_sequence % BEATS "read address is not the next beat";
      issue.sequence := read_sequence;
      issue.sop := read_offset = 0;
      issue.eop := read_offset + 1 = length0 & head_closed(head0);
      if issue.eop then
        issue.length := length0;
      endif;
      read_sequence := (read_sequence + 1) % SEQUENCES;
      read_index := next_index(read_index);
      written_count := written_count - 1;
      in_flight := in_flight + 1;
      issued := true;
      if issue.eop then
        read_offset := 0;
        head0 := head1;
        clear_head(head1);
      else
        read_offset := read_offset + 1;
      endif;
    endif;
  endif;

  -- Check that a drain issues in every cycle
  if drain_beats > 0 then
    if !out_ready then
      drain_beats := 0;
    elsif !hold_q then
      assert issued | inserted "drain skipped an issue";
      if issued then
        drain_beats := drain_beats - 1;
      endif;
    endif;
  endif;

  -- Prefetch the next descriptor, the read wins its bank
  descriptor_read_bank := 2;
  if descriptors_written > 0 & (!head0.valid | !head1.valid) then
    descriptor_read_bank := fetch_slot % 2;
    if !head0.valid then
      head0.valid := true;
      head0.slot := fetch_slot;
      head0.start := descriptors[fetch_slot].start;
      head0.length := descriptors[fetch_slot].length;
      head0.linked := false;
    else
      head1.valid := true;
      head1.slot := fetch_slot;
      head1.start := descriptors[fetch_slot].start;
      head1.length := descriptors[fetch_slot].length;
      head1.linked := false;
    endif;
    undefine descriptors[fetch_slot];
    descriptors_written := descriptors_written - 1;
    fetch_slot := next_slot(fetch_slot);
  elsif tail_open & tail_slot = fetch_slot & (!head0.valid | !head1.valid) then
    -- Take a TLP that is still arriving from the tail register
    if !head0.valid then
      head0.valid := true;
      head0.slot := fetch_slot;
      head0.start := tail.start;
      undefine head0.length;
      head0.linked := true;
    else
      head1.valid := true;
      head1.slot := fetch_slot;
      head1.start := tail.start;
      undefine head1.length;
      head1.linked := true;
    endif;
    fetch_slot := next_slot(fetch_slot);
  endif;

  -- Write the descriptor staging into its macro
  if descriptor_stage_count > 0 & descriptor_stage[0].slot % 2 != descriptor_read_bank then
    assert isundefined(descriptors[descriptor_stage[0].slot].start) "descriptor overwritten before it was read";
    descriptors[descriptor_stage[0].slot] := descriptor_stage[0].value;
    for j := 0 to DESCRIPTOR_STAGE_DEPTH - 2 do
      descriptor_stage[j] := descriptor_stage[j + 1];
    endfor;
    undefine descriptor_stage[DESCRIPTOR_STAGE_DEPTH - 1];
    descriptor_stage_count := descriptor_stage_count - 1;
    descriptors_written := descriptors_written + 1;
  endif;

  -- Move the classifier beat into staging and the tail register
  if classified_valid & stage_count < STAGE_DEPTH then
    stage[stage_count].index := write_index;
    stage[stage_count].sequence := classified.sequence;
    stage_count := stage_count + 1;
    if classified.sop then
      assert !tail_open "sop inside a TLP";
      tail_open := true;
      tail.start := write_index;
      tail.length := 1;
    else
      assert tail_open "beat outside a TLP";
      tail.length := tail.length + 1;
    endif;
    if classified.eop then
      -- Close the TLP, a linked head keeps the final length
      if head0.valid & head0.linked then
        head0.length := tail.length;
        head0.linked := false;
      endif;
      if head1.valid & head1.linked then
        head1.length := tail.length;
        head1.linked := false;
      endif;
      -- Skip the macro copy of a descriptor already taken from the tail
      if !((head0.valid & head0.slot = tail_slot) | (head1.valid & head1.slot = tail_slot) |
           (read_offset > 0 & !head0.valid)) then
        assert descriptor_stage_count < DESCRIPTOR_STAGE_DEPTH "descriptor staging overflow";
        descriptor_stage[descriptor_stage_count].value := tail;
        descriptor_stage[descriptor_stage_count].slot := tail_slot;
        descriptor_stage_count := descriptor_stage_count + 1;
      endif;
      tail_open := false;
      undefine tail;
      tail_slot := next_slot(tail_slot);
    endif;
    write_index := next_index(write_index);
    classified_valid := false;
    undefine classified;
  endif;

  -- Classify the head of the ingress
  if !classified_valid & ingress_count > 0 then
    classified := ingress[0];
    classified_valid := true;
    for i := 0 to INGRESS_DEPTH - 2 do
      ingress[i] := ingress[i + 1];
    endfor;
    undefine ingress[INGRESS_DEPTH - 1];
    ingress_count := ingress_count - 1;
  endif;

  -- Take a beat from the sender
  if send then
    assert ingress_count < INGRESS_DEPTH "ingress overflow";
    undefine beat;
    beat.sequence := sender_sequence;
    beat.sop := sender_remaining = 0;
    if sender_remaining = 0 then
      credit_beats := credit_beats - length;
      credit_descriptors := credit_descriptors - 1;
      sender_remaining := length;
    endif;
    beat.eop := sender_remaining = 1;
    sender_remaining := sender_remaining - 1;
    ingress[ingress_count] := beat;
    ingress_count := ingress_count + 1;
    sender_sequence := (sender_sequence + 1) % SEQUENCES;
  endif;

  -- Register the credit return, the free count, the ready and the inputs
  credit_beats := credit_beats + return_beats;
  credit_descriptors := credit_descriptors + return_descriptors;
  return_beats := new_return_beats;
  return_descriptors := new_return_descriptors;
  egress_free_q := EGRESS_DEPTH - egress_count;
  in_ready := ingress_count < INGRESS_DEPTH - 1;

  -- Start a drain check when the hold drops on a settled store
  quiet := ingress_count = 0 & !classified_valid & stage_count = 0 & !tail_open &
           descriptor_stage_count = 0 & !send & (descriptors_written = 0 | (head0.valid & head1.valid)) &
           in_flight = 0 & egress_count = 0;
  if hold_q & !hold & quiet & out_ready then
    drain_beats := written_count;
  elsif hold then
    drain_beats := 0;
  endif;
  hold_q := hold;
  if message then
    message_pending := true;
  endif;
  rebase();
end;
endruleset;
