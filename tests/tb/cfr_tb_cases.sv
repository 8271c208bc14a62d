package cfr_tb_cases;

  // the case folders lie beside this file's folder, wherever the tree is
  function automatic string cases_folder();
    string path;
    int slashes;
    path = `__FILE__;
    slashes = 0;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == "/") begin
        slashes++;
        if (slashes == 2)
          return {path.substr(0, i), "cases/"};
      end
    end
    return "cases/";
  endfunction

endpackage
