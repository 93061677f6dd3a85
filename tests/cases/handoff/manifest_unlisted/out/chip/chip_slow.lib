library (chip_slow) {
}
