library (bad_block_ss) {
  cell ("bad_block") {
  }
}
