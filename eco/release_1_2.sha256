0f26134fd37391cf8b0a69949a6964323039eaa755d432286439e8ac969dc654  build/hawkfish/final.def
