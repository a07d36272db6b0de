# expect: macro u_ctx_hi1 is missing
odb::dbInst_destroy [[ord::get_db_block] findInst u_ctx_hi1.u_macro]
