// Bucket spread of the hash over structured keys, folded and unfolded
#include <cstdio>
#include <cstdint>
#include <vector>
#include <random>
#include <cmath>
typedef uint32_t u32;
int main(){
  std::mt19937_64 r(5);
  u32 s[16]; for(auto&x:s) x=r()&0xFFFF;
  const int B=1<<17; int N=8<<20;
  // key sets: 0 random, 1 one server address and port, 2 that and clients from one /20
  for(int scen=0;scen<3;scen++){
   std::vector<double> c0(B,0),c1(B,0),c2(B,0),c3(B,0);
   for(int i=0;i<N;i++){
    u32 ipc,pc; u32 ips=0x0A000001, ps=443;
    if(scen==0){ipc=r();pc=r()&0xFFFF; ips=r(); ps=r()&0xFFFF;}
    else if(scen==1){ipc=r(); pc=1024+(r()%60000);}
    else {ipc=0xC0A80000|(r()&0xFFF); pc=1024+(r()%60000);}
    // canonical: side0 lower of {ip,port}
    uint64_t a=((uint64_t)ipc<<16)|pc, b=((uint64_t)ips<<16)|ps; u32 ip0,ip1,p0,p1;
    if(a<=b){ip0=ipc;p0=pc;ip1=ips;p1=ps;} else {ip0=ips;p0=ps;ip1=ipc;p1=pc;}
    u32 k[8]={p1,p0,ip1&0xFFFF,ip1>>16,ip0&0xFFFF,ip0>>16,0,0};
    u32 x=0,y=0; for(int j=0;j<4;j++){x+=(k[2*j]^s[2*j])*(k[2*j+1]^s[2*j+1]); y+=(k[2*j]^s[8+2*j])*(k[2*j+1]^s[9+2*j]);}
    c0[x>>15]++;
    c1[((x>>15)^(x&0x1FFFF))&0x1FFFF]++;
    u32 xm=((x>>16)^s[1])*((x&0xFFFF)^s[3]); c2[xm>>15]++;
    u32 xm2=(((x>>16)^(y&0xFFFF))^s[1])*(((x&0xFFFF)^(y>>16))^s[3]); c3[xm2>>15]++;
   }
   auto chi=[&](std::vector<double>&c){double e=(double)N/B,sum=0; for(double v:c) sum+=(v-e)*(v-e)/e; return sum/(B-1);};
   printf("keys %d: x[31:15] %.2f  x[31:15]^x[16:0] %.2f  half product %.2f  mixed half product %.2f\n",scen,chi(c0),chi(c1),chi(c2),chi(c3));
  }
}
