library (chip_typ) {
}
