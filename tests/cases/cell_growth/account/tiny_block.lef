VERSION 5.8 ;
MACRO tiny_block
  CLASS BLOCK ;
  SIZE 4 BY 4 ;
  PIN din
    DIRECTION INPUT ;
  END din
  PIN dout
    DIRECTION OUTPUT ;
  END dout
END tiny_block
