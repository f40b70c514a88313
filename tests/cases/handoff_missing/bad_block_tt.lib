library (bad_block_tt) {
  cell ("bad_block") {
  }
}
