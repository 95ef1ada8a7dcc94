package ddu_ram_fault_pkg;

  // a stuck read bit in every macro model whose instance path holds all words of fault_scope
  string       fault_scope = "";
  int unsigned fault_bit   = 0;
  bit          fault_value = 1'b1;

  function automatic bit path_has(string path, string word);
    if (word.len() == 0) return 1'b1;
    for (int i = 0; i + word.len() <= path.len(); i++) begin
      if (path.substr(i, i + word.len() - 1) == word) return 1'b1;
    end
    return 1'b0;
  endfunction

  // words are parted by dots, so flattened and hierarchical names both match
  function automatic bit is_target(string path);
    string word;
    if (fault_scope.len() == 0) return 1'b0;
    word = "";
    for (int i = 0; i < fault_scope.len(); i++) begin
      if (fault_scope[i] == ".") begin
        if (!path_has(path, word)) return 1'b0;
        word = "";
      end else begin
        word = {word, fault_scope.substr(i, i)};
      end
    end
    return path_has(path, word);
  endfunction

endpackage
