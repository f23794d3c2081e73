// Dump order checks
