VERSION 5.8 ;
MACRO bad_block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END bad_block
END LIBRARY
