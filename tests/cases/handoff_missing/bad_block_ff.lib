library (bad_block_ff) {
  cell ("other_block") {
  }
}
