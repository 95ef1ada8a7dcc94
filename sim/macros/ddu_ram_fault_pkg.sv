package ddu_ram_fault_pkg;

  // a stuck read bit in every macro model whose instance path holds all words of fault_scope
  string       fault_scope = "";
  int unsigned fault_bit   = 0;
  bit          fault_value = 1'b1;

  // a model under zero_scope counts every write that sets a bit of zero_mask
  string        zero_scope  = "";
  logic [127:0] zero_mask   = '0;
  int unsigned  zero_writes = 0;
  string        zero_where  = "";

  function automatic bit path_has(string path, string word);
    if (word.len() == 0) return 1'b1;
    for (int i = 0; i + word.len() <= path.len(); i++) begin
      if (path.substr(i, i + word.len() - 1) == word) return 1'b1;
    end
    return 1'b0;
  endfunction

  // words are parted by dots, so flattened and hierarchical names both match
  function automatic bit in_scope(string path, string scope);
    string word;
    if (scope.len() == 0) return 1'b0;
    word = "";
    for (int i = 0; i < scope.len(); i++) begin
      if (scope[i] == ".") begin
        if (!path_has(path, word)) return 1'b0;
        word = "";
      end else begin
        word = {word, scope.substr(i, i)};
      end
    end
    return path_has(path, word);
  endfunction

  function automatic bit is_target(string path);
    return in_scope(path, fault_scope);
  endfunction

  function automatic void note_zero_write(string where);
    zero_writes++;
    zero_where = where;
  endfunction

endpackage
