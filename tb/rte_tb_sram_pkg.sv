`timescale 1ns/1ps

package rte_tb_sram_pkg;

  localparam int FAULTS = 8;

  // a fault lands in place at the next clock edge of its macro, or on the
  // first write (or every write) whose data carries the marker next hop
  typedef struct {
    bit         armed;
    bit         on_write;
    bit         every_write;
    bit         log;
    int         slice;
    int         copy;
    int         bank;
    int         log_index;
    int         row;
    bit [19:0]  marker;
    bit [127:0] mask;
    int         fired;
  } fault_t;

  fault_t fault [FAULTS];

  longint word_writes;
  longint word_writes_by_copy [2];
  longint word_writes_by_slice [4];
  longint log_writes;

  function automatic void clear();
    for (int i = 0; i < FAULTS; i++) begin
      fault[i].armed = 0;
      fault[i].on_write = 0;
      fault[i].every_write = 0;
      fault[i].log = 0;
      fault[i].slice = -1;
      fault[i].copy = -1;
      fault[i].bank = -1;
      fault[i].log_index = -1;
      fault[i].row = 0;
      fault[i].marker = '0;
      fault[i].mask = '0;
      fault[i].fired = 0;
    end
    word_writes = 0;
    word_writes_by_copy[0] = 0;
    word_writes_by_copy[1] = 0;
    for (int i = 0; i < 4; i++) word_writes_by_slice[i] = 0;
    log_writes = 0;
  endfunction

  // number after the last occurrence of key in a name stripped to [a-z0-9]
  function automatic int number_after(string name, string key);
    int found;
    int value;
    int digits;
    found = -1;
    for (int i = 0; i + key.len() <= name.len(); i++) begin
      if (name.substr(i, i + key.len() - 1) != key) continue;
      value = 0;
      digits = 0;
      for (int k = i + key.len(); k < name.len(); k++) begin
        byte c;
        c = name.getc(k);
        if (c < "0" || c > "9") break;
        value = value * 10 + (c - "0");
        digits++;
      end
      if (digits > 0) found = value;
    end
    return found;
  endfunction

  // hierarchical, escaped and flattened names all reduce to the same letters
  function automatic string squeeze(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      byte c;
      c = path.getc(i);
      if (c >= "A" && c <= "Z") c = c + 8'd32;
      if ((c >= "a" && c <= "z") || (c >= "0" && c <= "9")) result = {result, string'(c)};
    end
    return result;
  endfunction

  function automatic void place_of(string path, output int slice, output int copy, output int bank, output int log_index);
    string name;
    name = squeeze(path);
    slice = number_after(name, "slice");
    copy = number_after(name, "copy");
    bank = number_after(name, "bank");
    log_index = number_after(name, "log");
  endfunction

  function automatic bit place_matches(int index, bit log, int slice, int copy, int bank, int log_index);
    if (fault[index].log != log) return 0;
    if (log) return fault[index].log_index < 0 || fault[index].log_index == log_index;
    if (fault[index].slice >= 0 && fault[index].slice != slice) return 0;
    if (fault[index].copy >= 0 && fault[index].copy != copy) return 0;
    if (fault[index].bank >= 0 && fault[index].bank != bank) return 0;
    return 1;
  endfunction

  function automatic bit carries_marker(bit log, bit [127:0] data, bit [19:0] marker);
    if (log) return data[19:0] == marker;
    for (int leaf = 0; leaf < 4; leaf++) begin
      if (data[leaf * 28 +: 20] == marker) return 1;
    end
    return 0;
  endfunction

  // what a macro drives after a write
  function automatic bit [127:0] unknown_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // data to store for a write, after any armed write fault
  function automatic bit [127:0] on_write(bit log, int slice, int copy, int bank, int log_index, bit [127:0] data);
    bit [127:0] stored;
    stored = data;
    for (int i = 0; i < FAULTS; i++) begin
      if (!fault[i].armed || !fault[i].on_write) continue;
      if (!place_matches(i, log, slice, copy, bank, log_index)) continue;
      if (!fault[i].every_write && !carries_marker(log, data, fault[i].marker)) continue;
      stored = stored ^ fault[i].mask;
      fault[i].fired++;
      if (!fault[i].every_write) fault[i].armed = 0;
    end
    if (log) begin
      log_writes++;
    end else begin
      word_writes++;
      if (copy == 0 || copy == 1) word_writes_by_copy[copy]++;
      if (slice >= 0 && slice < 4) word_writes_by_slice[slice]++;
    end
    return stored;
  endfunction

endpackage
